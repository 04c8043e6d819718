module mrc_host_out_checker (
  input  logic       host_out_clk,
  input  logic [7:0] host_out_data,
  input  logic       host_out_valid,
  input  logic [1:0] host_out_tag,
  output logic       host_out_ready,
  input  logic       irq,
  input  logic       rst_n
);
  import mrc_bench_pkg::*;

  string layer_names [4] = '{"class map", "mask", "foreground", "background"};

  localparam real VALID_DELAY_NS = 4.9;     // latest change after the launching edge of host_out_clk

  // RECEIVER SETTINGS
  bit armed = 0;                // outputs are judged once the first reset has ended
  bit in_reset = 0;             // no word may arrive
  int ready_low_percent = 0;
  bit irq_at_tile_end = 0;      // irq must be high when the last background word of a tile arrives

  // STREAM STATE
  // Counts restart at every reset. Tiles of the stream are tile_slots[first_tile] onwards.
  int epoch = 0;
  int first_tile = 0;
  int epoch_words = 0;
  logic [15:0] class_words [$];
  int layer_tile [4] = '{0, 0, 0, 0};
  int layer_word [4] = '{0, 0, 0, 0};
  int background_count = 0;
  bit cut_allowed = 0;          // the last reset was rst_n, which may end a word between its halves
  int words_dropped = 0;

  // SAMPLING
  // Bits 7:0, valid and tag are taken at the falling edge and bits 15:8 at the next rising edge,
  // each with the value held just before the edge.
  clocking falling_cb @(negedge host_out_clk);
    default input #1step;
    input host_out_valid, host_out_tag, host_out_data;
  endclocking

  clocking rising_cb @(posedge host_out_clk);
    default input #1step;
    input host_out_data;
  endclocking

  bit ready_at_last_edge = 0;
  bit ready_at_previous_edge = 0;
  bit low_valid = 0;
  logic [1:0] low_tag = '0;
  logic [7:0] low_byte = '0;
  int low_epoch = 0;
  int ready_hold = 0;

  initial host_out_ready = 1'b1;

  always @(falling_cb) begin
    low_valid = armed && falling_cb.host_out_valid === 1'b1;
    low_tag = falling_cb.host_out_tag;
    low_byte = falling_cb.host_out_data;
    low_epoch = epoch;
    if (low_valid && in_reset) begin
      fail("host_out_valid high during a reset");
      low_valid = 0;
    end
    if (low_valid && !ready_at_previous_edge)
      fail("word sent although host_out_ready was low at the rising edge before its cycle");
  end

  always @(rising_cb) begin
    if (low_valid) begin
      if (low_epoch != epoch && cut_allowed)
        words_dropped++;
      else if (low_epoch != epoch)
        fail("host_out_valid high during a reset");
      else
        receive(low_tag, {rising_cb.host_out_data, low_byte});
    end
    low_valid = 0;
  end

  // VALID TIMING
  // Outside rst_n, host_out_valid changes only with a rising edge of host_out_clk.
  real rise_ns = 0.0;

  always @(posedge host_out_clk)
    rise_ns = $realtime;

  always @(host_out_valid)
    if (armed && rst_n === 1'b1 && $realtime - rise_ns > VALID_DELAY_NS)
      fail($sformatf("host_out_valid changed to %b %0.3f ns after the rising edge of host_out_clk", host_out_valid,
                     $realtime - rise_ns));

  // BACKPRESSURE
  always @(posedge host_out_clk) begin
    bit next_ready;
    ready_at_previous_edge = ready_at_last_edge;
    ready_at_last_edge = host_out_ready;
    if (ready_hold > 0) begin
      ready_hold--;
      next_ready = 1'b0;
    end else if (ready_low_percent > 0 && $urandom_range(99) < ready_low_percent) begin
      ready_hold = $urandom_range(11);
      next_ready = 1'b0;
    end else begin
      next_ready = 1'b1;
    end
    #(0.5 + real'($urandom_range(800)) / 100.0);
    host_out_ready = next_ready;
  end

  function automatic void hold_ready_low(int cycles);
    ready_hold = cycles;
  endfunction

  // RECEIVER
  function automatic int tiles_in_stream();
    return tile_slots.size() - first_tile;
  endfunction

  function automatic int text_blocks(int tile);
    int blocks = 0;
    for (int word = 0; word < 2; word++)
      for (int block = 0; block < 8; block++)
        if (class_words[2 * tile + word][2 * block +: 2] == 2'd1)
          blocks++;
    return blocks;
  endfunction

  // Moves a layer past tiles whose words are all in, counting them from the class map as a receiver
  // does. Returns 0 when the class map of the tile the next word belongs to has not arrived.
  function automatic bit advance(int tag, int words_per_block);
    forever begin
      if (class_words.size() < 2 * layer_tile[tag] + 2)
        return 0;
      if (layer_word[tag] < words_per_block * text_blocks(layer_tile[tag]))
        return 1;
      layer_tile[tag]++;
      layer_word[tag] = 0;
    end
  endfunction

  function automatic void compare(int tag, int tile, int index, logic [31:0] expected, logic [15:0] word);
    int slot = tile_slots[first_tile + tile];
    compared[tag]++;
    if (expected !== {16'h0000, word})
      fail($sformatf("%s word %0d of %s: got 0x%04h, expected 0x%04h", layer_names[tag], index,
                     slot_name(slot), word, expected[15:0]));
  endfunction

  function automatic void receive(logic [1:0] tag, logic [15:0] word);
    int tile;
    int slot;

    if (epoch_words == 0 && tag != TAG_CLASS)
      fail($sformatf("first word after a reset is a %s word, not a class map", layer_names[tag]));
    epoch_words++;

    case (int'(tag))
      TAG_CLASS: begin
        tile = class_words.size() / 2;
        if (tile >= tiles_in_stream()) begin
          fail($sformatf("class-map word 0x%04h with no tile left to send it", word));
          return;
        end
        slot = tile_slots[first_tile + tile];
        compare(TAG_CLASS, tile, class_words.size() % 2, class_mem[slot * 2 + class_words.size() % 2], word);
        class_words.push_back(word);
        if (class_words.size() % 2 == 0 && text_blocks(tile) != int'(text_mem[slot]))
          fail($sformatf("class map of %s holds %0d text blocks, expected %0d", slot_name(slot),
                         text_blocks(tile), text_mem[slot]));
      end

      TAG_MASK, TAG_FOREGROUND: begin
        int words_per_block = tag == TAG_MASK ? 4 : 2;
        if (!advance(tag, words_per_block)) begin
          if (layer_tile[tag] >= tiles_in_stream())
            fail($sformatf("%s word 0x%04h with no tile left to send it", layer_names[tag], word));
          else
            fail($sformatf("%s word 0x%04h before the class map of its tile", layer_names[tag], word));
          return;
        end
        tile = layer_tile[tag];
        slot = tile_slots[first_tile + tile];
        if (tag == TAG_MASK)
          compare(TAG_MASK, tile, layer_word[tag], mask_mem[slot * MASK_SLOTS + layer_word[tag]], word);
        else
          compare(TAG_FOREGROUND, tile, layer_word[tag],
                  foreground_mem[slot * FOREGROUND_SLOTS + layer_word[tag]], word);
        layer_word[tag]++;
      end

      default: begin
        tile = background_count / BACKGROUND_WORDS;
        if (tile >= tiles_in_stream()) begin
          fail($sformatf("background word 0x%04h with no tile left to send it", word));
          return;
        end
        slot = tile_slots[first_tile + tile];
        compare(TAG_BACKGROUND, tile, background_count % BACKGROUND_WORDS,
                background_mem[slot * BACKGROUND_WORDS + background_count % BACKGROUND_WORDS], word);
        background_count++;
        if (irq_at_tile_end && background_count % BACKGROUND_WORDS == 0 && irq !== 1'b1)
          fail($sformatf("irq low when the last background word of %s arrived", slot_name(slot)));
      end
    endcase
  endfunction

  // CONTROL
  // Drops every tile sent so far. Called once a reset has surely taken effect.
  function automatic void restart(bit chip_reset);
    epoch++;
    cut_allowed = chip_reset;
    first_tile = tile_slots.size();
    epoch_words = 0;
    class_words.delete();
    layer_tile = '{0, 0, 0, 0};
    layer_word = '{0, 0, 0, 0};
    background_count = 0;
    in_reset = 1;
  endfunction

  function automatic bit complete();
    int tiles = tiles_in_stream();
    void'(advance(TAG_MASK, 4));
    void'(advance(TAG_FOREGROUND, 2));
    return class_words.size() == 2 * tiles && layer_tile[TAG_MASK] == tiles
        && layer_tile[TAG_FOREGROUND] == tiles && background_count == BACKGROUND_WORDS * tiles;
  endfunction

  function automatic string progress();
    return $sformatf("%0d tiles sent, class map %0d, mask %0d tiles, foreground %0d tiles, background %0d words",
                     tiles_in_stream(), class_words.size(), layer_tile[TAG_MASK], layer_tile[TAG_FOREGROUND],
                     background_count);
  endfunction

  task automatic wait_complete(real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (!complete() && $realtime < limit)
      #(100.0);
    if (!complete())
      fail({"output incomplete: ", progress()});
  endtask

  task automatic wait_background(int words, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (background_count < words && $realtime < limit)
      #(20.0);
    if (background_count < words)
      fail($sformatf("background output stuck at %0d words", background_count));
  endtask

endmodule
