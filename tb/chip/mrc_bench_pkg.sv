package mrc_bench_pkg;

  // CASES
  localparam int CASE_COUNT       = 6;
  localparam int CASE_WORKLOAD    = 0;
  localparam int CASE_MIXED       = 1;
  localparam int CASE_LIMITS      = 2;
  localparam int CASE_NOFILL      = 3;
  localparam int CASE_THRESHOLDS  = 4;
  localparam int CASE_PAGES       = 5;
  localparam int TILE_SLOTS       = 8;     // tiles reserved for each case

  localparam int TILE_PIXELS      = 1024;
  localparam int MASK_SLOTS       = 64;
  localparam int FOREGROUND_SLOTS = 32;
  localparam int BACKGROUND_WORDS = 384;
  localparam int SETTING_COUNT    = 5;     // RANGE_SMOOTH to PASS_COUNT

  // Memories are filled with this value before loading, so that a short or missing file is seen.
  localparam logic [31:0] NO_VALUE = 32'hFFFF_FFFF;

  // LAYER TAGS
  localparam int TAG_CLASS      = 0;
  localparam int TAG_MASK       = 1;
  localparam int TAG_FOREGROUND = 2;
  localparam int TAG_BACKGROUND = 3;

  // REGISTERS
  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_RANGE_SMOOTH = 7'h02;
  localparam logic [6:0] REG_RANGE_TEXT   = 7'h03;
  localparam logic [6:0] REG_EDGE_DELTA   = 7'h04;
  localparam logic [6:0] REG_EDGE_COUNT   = 7'h05;
  localparam logic [6:0] REG_PASS_COUNT   = 7'h06;
  localparam logic [6:0] REG_LANES        = 7'h07;
  localparam logic [6:0] REG_IRQ_ENABLE   = 7'h08;
  localparam logic [6:0] REG_IRQ_STATUS   = 7'h09;
  localparam logic [6:0] REG_TILES_IN     = 7'h0A;
  localparam logic [6:0] REG_TILES_OUT    = 7'h0B;
  localparam logic [6:0] REG_FILL_CYCLES  = 7'h0C;
  localparam int REGISTER_COUNT = 13;

  localparam logic [15:0] CHIP_ID = 16'h4D52;

  string case_names [CASE_COUNT] = '{"chip_workload", "chip_mixed", "chip_limits", "chip_nofill", "chip_thresholds",
                                    "chip_pages"};

  // CASE DATA
  logic [31:0] case_config     [CASE_COUNT * 8];
  logic [31:0] settings_mem    [CASE_COUNT * TILE_SLOTS * SETTING_COUNT];
  logic [31:0] pixel_mem       [CASE_COUNT * TILE_SLOTS * TILE_PIXELS];
  logic [31:0] class_mem       [CASE_COUNT * TILE_SLOTS * 2];
  logic [31:0] text_mem        [CASE_COUNT * TILE_SLOTS];
  logic [31:0] mask_mem        [CASE_COUNT * TILE_SLOTS * MASK_SLOTS];
  logic [31:0] foreground_mem  [CASE_COUNT * TILE_SLOTS * FOREGROUND_SLOTS];
  logic [31:0] background_mem  [CASE_COUNT * TILE_SLOTS * BACKGROUND_WORDS];
  bit          case_loaded     [CASE_COUNT];
  int          lanes_built = 0;

  // TILES SENT
  // Slot of every tile whose last pixel the chip has taken, in order.
  int tile_slots [$];

  // RESULTS
  int error_count = 0;
  bit run_ended = 0;
  int compared [4] = '{0, 0, 0, 0};

  function automatic string now();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  // $finish lets the calling process run on until it waits, so nothing is printed after the verdict.
  function automatic void end_run();
    if (run_ended)
      return;
    run_ended = 1;
    $display("compared words: class map %0d, mask %0d, foreground %0d, background %0d",
             compared[TAG_CLASS], compared[TAG_MASK], compared[TAG_FOREGROUND], compared[TAG_BACKGROUND]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void note(string text);
    if (!run_ended)
      $display("%s", text);
  endfunction

  function automatic void fail(string message);
    if (run_ended)
      return;
    error_count++;
    $display("%s ERROR %s", now(), message);
    if (error_count >= 10)
      end_run();
  endfunction

  function automatic int slot_of(int case_index, int tile);
    return case_index * TILE_SLOTS + tile;
  endfunction

  function automatic string slot_name(int slot);
    return $sformatf("%s tile %0d", case_names[slot / TILE_SLOTS], slot % TILE_SLOTS);
  endfunction

  function automatic logic [15:0] config_value(int case_index, int index);
    return case_config[case_index * 8 + index][15:0];
  endfunction

  function automatic int case_tiles(int case_index);
    return int'(case_config[case_index * 8 + 5]);
  endfunction

  // Register value that the model applied to one tile, from RANGE_SMOOTH (index 0) to PASS_COUNT (4).
  function automatic logic [15:0] tile_setting(int case_index, int tile, int index);
    return settings_mem[slot_of(case_index, tile) * SETTING_COUNT + index][15:0];
  endfunction

  function automatic logic [23:0] case_pixel(int case_index, int tile, int index);
    return pixel_mem[slot_of(case_index, tile) * TILE_PIXELS + index][23:0];
  endfunction

  // CASE LOADING
  // Counts the entries of one memory that a file filled, to catch short files.
  function automatic int filled(string file, int first, int count);
    int entries = 0;
    for (int i = first; i < first + count; i++)
      case (file)
        "config.hex": entries += int'(case_config[i] !== NO_VALUE);
        "settings.hex": entries += int'(settings_mem[i] !== NO_VALUE);
        "pixels.hex": entries += int'(pixel_mem[i] !== NO_VALUE);
        "class.hex":  entries += int'(class_mem[i] !== NO_VALUE);
        "text.hex":   entries += int'(text_mem[i] !== NO_VALUE);
        "mask.hex":   entries += int'(mask_mem[i] !== NO_VALUE);
        "fg.hex":     entries += int'(foreground_mem[i] !== NO_VALUE);
        default:      entries += int'(background_mem[i] !== NO_VALUE);
      endcase
    return entries;
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic void load_case(int case_index);
    string folder = {"tests/cases/", case_names[case_index], "/"};
    string files [8] = '{"config.hex", "settings.hex", "pixels.hex", "class.hex", "text.hex", "mask.hex", "fg.hex",
                         "bg.hex"};
    int tiles;
    int base;
    int entries;
    int lanes;

    if (case_loaded[case_index])
      return;
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail({"case file missing: ", folder, files[i]});
        end_run();
        return;
      end

    base = slot_of(case_index, 0);
    for (int i = 0; i < 8; i++)
      case_config[case_index * 8 + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * SETTING_COUNT; i++)
      settings_mem[base * SETTING_COUNT + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * TILE_PIXELS; i++)
      pixel_mem[base * TILE_PIXELS + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * 2; i++)
      class_mem[base * 2 + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS; i++)
      text_mem[base + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * MASK_SLOTS; i++)
      mask_mem[base * MASK_SLOTS + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * FOREGROUND_SLOTS; i++)
      foreground_mem[base * FOREGROUND_SLOTS + i] = NO_VALUE;
    for (int i = 0; i < TILE_SLOTS * BACKGROUND_WORDS; i++)
      background_mem[base * BACKGROUND_WORDS + i] = NO_VALUE;

    $readmemh({folder, "config.hex"}, case_config, case_index * 8);
    tiles = case_tiles(case_index);
    if (filled("config.hex", case_index * 8, 8) != 8 || tiles < 1 || tiles > TILE_SLOTS) begin
      fail({"bad config.hex in ", folder});
      end_run();
      return;
    end

    $readmemh({folder, "settings.hex"}, settings_mem, base * SETTING_COUNT);
    $readmemh({folder, "pixels.hex"}, pixel_mem, base * TILE_PIXELS);
    $readmemh({folder, "class.hex"}, class_mem, base * 2);
    $readmemh({folder, "text.hex"}, text_mem, base);
    $readmemh({folder, "mask.hex"}, mask_mem, base * MASK_SLOTS);
    $readmemh({folder, "fg.hex"}, foreground_mem, base * FOREGROUND_SLOTS);
    $readmemh({folder, "bg.hex"}, background_mem, base * BACKGROUND_WORDS);

    entries = filled("settings.hex", base * SETTING_COUNT, tiles * SETTING_COUNT)
            + filled("pixels.hex", base * TILE_PIXELS, tiles * TILE_PIXELS)
            + filled("class.hex", base * 2, tiles * 2)
            + filled("text.hex", base, tiles)
            + filled("mask.hex", base * MASK_SLOTS, tiles * MASK_SLOTS)
            + filled("fg.hex", base * FOREGROUND_SLOTS, tiles * FOREGROUND_SLOTS)
            + filled("bg.hex", base * BACKGROUND_WORDS, tiles * BACKGROUND_WORDS);
    if (entries != tiles * (SETTING_COUNT + TILE_PIXELS + 2 + 1 + MASK_SLOTS + FOREGROUND_SLOTS
                            + BACKGROUND_WORDS)) begin
      fail($sformatf("case %s holds %0d entries for %0d tiles", case_names[case_index], entries, tiles));
      end_run();
      return;
    end

    for (int index = 0; index < SETTING_COUNT; index++)
      if (tile_setting(case_index, 0, index) !== config_value(case_index, index))
        fail($sformatf("case %s: settings.hex and config.hex differ for tile 0", case_names[case_index]));

    lanes = int'(config_value(case_index, 6));
    if (lanes_built != 0 && lanes != lanes_built)
      fail($sformatf("case %s gives LANES %0d, another case %0d", case_names[case_index], lanes, lanes_built));
    lanes_built = lanes;
    case_loaded[case_index] = 1;
    note($sformatf("loaded %s: %0d tiles, RANGE_SMOOTH %0d, RANGE_TEXT %0d, EDGE_DELTA %0d, EDGE_COUNT %0d, PASS_COUNT %0d, LANES %0d",
             case_names[case_index], tiles, config_value(case_index, 0), config_value(case_index, 1),
             config_value(case_index, 2), config_value(case_index, 3), config_value(case_index, 4), lanes));
  endfunction

  // REGISTER VALUES
  function automatic logic [15:0] field_mask(logic [6:0] address);
    case (address)
      REG_CTRL, REG_IRQ_ENABLE, REG_IRQ_STATUS:                   return 16'h0003;
      REG_RANGE_SMOOTH, REG_RANGE_TEXT, REG_EDGE_DELTA:           return 16'h00FF;
      REG_EDGE_COUNT:                                             return 16'h007F;
      REG_PASS_COUNT:                                             return 16'h003F;
      REG_LANES:                                                  return 16'h0007;
      REG_ID, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES:       return 16'hFFFF;
      default:                                                    return 16'h0000;
    endcase
  endfunction

  // Value that a read-write register holds after a write.
  function automatic logic [15:0] stored_value(logic [6:0] address, logic [15:0] written);
    logic [15:0] value = written & field_mask(address);
    if (address == REG_RANGE_TEXT && value == 0)
      value = 16'h0001;
    return value;
  endfunction

  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      REG_ID:           return CHIP_ID;
      REG_RANGE_SMOOTH: return 16'h0018;
      REG_RANGE_TEXT:   return 16'h0060;
      REG_EDGE_DELTA:   return 16'h0030;
      REG_EDGE_COUNT:   return 16'h0008;
      REG_PASS_COUNT:   return lanes_built == 2 ? 16'd16 : 16'd30;
      REG_LANES:        return 16'(lanes_built);
      default:          return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(logic [6:0] address);
    string names [REGISTER_COUNT] = '{"ID", "CTRL", "RANGE_SMOOTH", "RANGE_TEXT", "EDGE_DELTA", "EDGE_COUNT",
                                      "PASS_COUNT", "LANES", "IRQ_ENABLE", "IRQ_STATUS", "TILES_IN", "TILES_OUT",
                                      "FILL_CYCLES"};
    if (address < REGISTER_COUNT)
      return names[address];
    return $sformatf("address 0x%02h", address);
  endfunction

endpackage
