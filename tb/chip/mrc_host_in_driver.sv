module mrc_host_in_driver (
  output logic        host_in_clk,
  output logic [11:0] host_in_data,
  output logic        host_in_valid,
  output logic        host_in_tile_start,
  input  logic        host_in_ready,
  input  logic        rst_n
);
  import mrc_bench_pkg::*;

  typedef struct packed {
    logic [23:0] pixel;
    logic        tile_start;
    logic        last;          // pixel 1023, the tile is complete once it is taken
    logic [7:0]  slot;
  } host_pixel_t;

  localparam real HALF_PERIOD_NS = 10.0;
  localparam real READY_DELAY_NS = 12.0;     // clock to out of host_in_ready

  host_pixel_t pending [$];
  bit ready_seen = 0;           // host_in_ready at the last rising edge
  int cycle = 0;
  int pixels_taken = 0;
  int last_taken_cycle = 0;
  int gap_percent = 0;
  int stall_from = -1;          // stalls count once this many pixels are taken
  int stall_cycles = 0;
  bit expect_not_ready = 0;
  int open_left = 0;            // pixels of the open tile still to send
  bit reset_coming = 0;         // a soft reset is written and may drop ready in mid-tile
  bit armed = 0;                // port timing is judged once the first reset has ended
  int ready_rise_cycle = 0;     // first cycle of the last run of ready high
  bit offer_in_reset = 0;       // offer a pixel in every cycle that ready forbids
  int offers_ignored = 0;

  initial begin
    host_in_clk = 1'b0;
    host_in_data = 12'h000;
    host_in_valid = 1'b0;
    host_in_tile_start = 1'b0;
  end

  // I/O CLOCK
  // Ready is sampled in the same step as the edge but before it, as the chip launched it for this cycle.
  initial
    forever begin
      #(HALF_PERIOD_NS);
      ready_seen = host_in_ready;
      host_in_clk = 1'b1;
      #(HALF_PERIOD_NS);
      host_in_clk = 1'b0;
    end

  function automatic real launch_delay();
    return 1.5 + real'($urandom_range(350)) / 100.0;
  endfunction

  // READY TIMING
  // Outside rst_n, host_in_ready changes only with a rising edge of host_in_clk.
  real rise_ns = 0.0;

  always @(posedge host_in_clk)
    rise_ns = $realtime;

  always @(host_in_ready)
    if (armed && rst_n === 1'b1 && $realtime - rise_ns > READY_DELAY_NS)
      fail($sformatf("host_in_ready changed to %b %0.3f ns after the rising edge of host_in_clk", host_in_ready,
                     $realtime - rise_ns));

  // PIXEL LAUNCH
  bit ready_before = 0;

  always @(posedge host_in_clk) begin : launch
    host_pixel_t word;
    bit offer;
    bit ignored;

    cycle++;
    offer = 1'b0;
    word = '0;
    if (expect_not_ready && ready_seen)
      fail("host_in_ready high during a reset");
    if (ready_seen && !ready_before)
      ready_rise_cycle = cycle;
    ready_before = ready_seen;
    ignored = offer_in_reset && !ready_seen;

    // An open tile owns its bank, so ready may fall only for its last pixel or in a reset.
    if (!ready_seen && open_left >= 2 && !reset_coming)
      fail($sformatf("host_in_ready low in I/O cycle %0d with %0d pixels of the open tile still to send",
                     cycle, open_left));

    if (pending.size() != 0) begin
      if (!ready_seen) begin
        if (stall_from >= 0 && pixels_taken >= stall_from)
          stall_cycles++;
      end else if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        offer = 1'b1;
        word = pending.pop_front();
        if (word.tile_start)
          open_left = TILE_PIXELS - 1;
        else if (open_left > 0)
          open_left--;
      end
    end

    // A pixel that breaks the handshake is a tile start, so that a chip which took it would report
    // a frame error when the next tile starts.
    if (ignored) begin
      offers_ignored++;
      word.pixel = 24'($urandom);
      word.tile_start = 1'b1;
    end

    #(launch_delay());
    host_in_valid = offer || ignored;
    host_in_tile_start = (offer || ignored) && word.tile_start;
    host_in_data = offer || ignored ? word.pixel[11:0] : 12'($urandom);
    if (offer) begin
      pixels_taken++;
      last_taken_cycle = cycle;
      if (word.last)
        tile_slots.push_back(int'(word.slot));
    end

    @(negedge host_in_clk);
    #(launch_delay());
    host_in_data = offer || ignored ? word.pixel[23:12] : 12'($urandom);
  end

  // QUEUE
  task automatic push_pixels(int case_index, int tile, int first, int count);
    host_pixel_t word;
    for (int i = first; i < first + count; i++) begin
      word.pixel = case_pixel(case_index, tile, i);
      word.tile_start = (i == 0);
      word.last = (i == TILE_PIXELS - 1);
      word.slot = 8'(slot_of(case_index, tile));
      pending.push_back(word);
    end
  endtask

  task automatic push_tile(int case_index, int tile);
    push_pixels(case_index, tile, 0, TILE_PIXELS);
  endtask

  // A pixel without tile_start, which belongs to no tile.
  task automatic push_stray(logic [23:0] pixel);
    host_pixel_t word;
    word = '0;
    word.pixel = pixel;
    pending.push_back(word);
  endtask

  // A reset drops the open tile with the queue.
  function automatic void flush();
    pending.delete();
    open_left = 0;
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  task automatic wait_taken(int count, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (pixels_taken < count && $realtime < limit)
      @(posedge host_in_clk);
    if (pixels_taken < count)
      fail($sformatf("host input stuck: %0d of %0d pixels taken, %0d queued", pixels_taken, count, pending.size()));
  endtask

  task automatic wait_sent(real timeout_ns);
    wait_taken(pixels_taken + pending.size(), timeout_ns);
    @(posedge host_in_clk);
  endtask

endmodule
