package mrc_fill_cases_pkg;

  localparam int TILE_PIXELS = 256;
  localparam int MAX_TILES = 16;
  localparam int CASE_SLOTS = MAX_TILES * TILE_PIXELS;

  // CASES
  localparam int CASE_PASSES30 = 0;
  localparam int CASE_PASSES0 = 1;
  localparam int CASE_PASSES1 = 2;
  localparam int CASE_PASSES63 = 3;
  localparam int CASE_ALLHOLES = 4;
  localparam int CASE_NOHOLES = 5;
  localparam int CASE_SINGLE = 6;
  localparam int CASE_PASS_CHANGE = 7;
  localparam int CASE_COUNT = 8;

  string case_names [CASE_COUNT] = '{"fill_passes30", "fill_passes0", "fill_passes1", "fill_passes63",
                                     "fill_allholes", "fill_noholes", "fill_single", "fill_pass_change"};
  int    named_passes [CASE_COUNT] = '{30, 0, 1, 63, -1, -1, -1, -1};   // -1 where the name fixes no count

  logic [31:0] case_config [CASE_COUNT * 4];
  logic [31:0] passes_mem [CASE_COUNT * MAX_TILES];
  logic [31:0] load_mem [CASE_COUNT * CASE_SLOTS];
  logic [31:0] unload_mem [CASE_COUNT * CASE_SLOTS];
  bit          case_loaded [CASE_COUNT];
  bit          failed = 0;

  // FAILURE
  function automatic void fail(string message);
    $display("%s", message);
    $display("BENCH FAIL");
    failed = 1;
    $fatal(1, "bench stopped at its first failure");
  endfunction

  // CASE FILES
  function automatic int case_passes(int index);
    return int'(case_config[index * 4]);
  endfunction

  function automatic int case_tiles(int index);
    return int'(case_config[index * 4 + 1]);
  endfunction

  function automatic int case_lanes(int index);
    return int'(case_config[index * 4 + 2]);
  endfunction

  function automatic int tile_passes(int index, int tile);
    return int'(passes_mem[index * MAX_TILES + tile]);
  endfunction

  function automatic logic [24:0] load_word(int index, int tile, int pixel);
    return load_mem[index * CASE_SLOTS + tile * TILE_PIXELS + pixel][24:0];
  endfunction

  function automatic logic [23:0] unload_word(int index, int tile, int pixel);
    return unload_mem[index * CASE_SLOTS + tile * TILE_PIXELS + pixel][23:0];
  endfunction

  function automatic void require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s cannot be opened", path));
    $fclose(handle);
  endfunction

  // Every slot starts at all ones, which no 25-bit load or 24-bit unload word can hold, so a short
  // file is seen as a slot that kept it.
  function automatic void load_case(int index);
    string folder = {"tests/cases/", case_names[index], "/"};
    int base = index * CASE_SLOTS;
    int words;

    if (case_loaded[index])
      return;
    require_file({folder, "config.hex"});
    require_file({folder, "passes.hex"});
    require_file({folder, "load.hex"});
    require_file({folder, "unload.hex"});

    for (int word = 0; word < 4; word++)
      case_config[index * 4 + word] = '1;
    for (int tile = 0; tile < MAX_TILES; tile++)
      passes_mem[index * MAX_TILES + tile] = '1;
    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
      load_mem[base + slot] = '1;
      unload_mem[base + slot] = '1;
    end
    $readmemh({folder, "config.hex"}, case_config, index * 4);
    $readmemh({folder, "passes.hex"}, passes_mem, index * MAX_TILES);
    $readmemh({folder, "load.hex"}, load_mem, base);
    $readmemh({folder, "unload.hex"}, unload_mem, base);

    // configuration
    if (case_config[index * 4 + 3] != 0 || case_passes(index) > 63)
      fail($sformatf("%s: config.hex is not PASS_COUNT, tiles, LANES, 0", case_names[index]));
    if (case_tiles(index) < 1 || case_tiles(index) > MAX_TILES)
      fail($sformatf("%s: %0d tiles, the bench holds 1 to %0d", case_names[index], case_tiles(index),
                     MAX_TILES));
    if (case_lanes(index) != 2 && case_lanes(index) != 4)
      fail($sformatf("%s: LANES %0d", case_names[index], case_lanes(index)));
    if (named_passes[index] >= 0 && case_passes(index) != named_passes[index])
      fail($sformatf("%s: PASS_COUNT %0d", case_names[index], case_passes(index)));

    // PASS_COUNT of each tile
    if (tile_passes(index, 0) != case_passes(index))
      fail($sformatf("%s: passes.hex and config.hex differ for tile 0", case_names[index]));
    for (int tile = 0; tile < MAX_TILES; tile++)
      if (tile < case_tiles(index) ? tile_passes(index, tile) > 63 : passes_mem[index * MAX_TILES + tile] != '1)
        fail($sformatf("%s: passes.hex does not hold one PASS_COUNT of 0 to 63 for each of %0d tiles",
                       case_names[index], case_tiles(index)));

    // pixel files
    words = case_tiles(index) * TILE_PIXELS;
    for (int slot = 0; slot < words; slot++) begin
      if (load_mem[base + slot][31:25] != 0)
        fail($sformatf("%s: load.hex has no 25-bit word %0d", case_names[index], slot));
      if (unload_mem[base + slot][31:24] != 0)
        fail($sformatf("%s: unload.hex has no 24-bit word %0d", case_names[index], slot));
    end
    if (words < CASE_SLOTS && (load_mem[base + words] != '1 || unload_mem[base + words] != '1))
      fail($sformatf("%s: more pixels than %0d tiles", case_names[index], case_tiles(index)));

    $display("case %s: %0d tiles, PASS_COUNT %0d, LANES %0d", case_names[index], case_tiles(index),
             case_passes(index), case_lanes(index));
    case_loaded[index] = 1;
  endfunction

endpackage
