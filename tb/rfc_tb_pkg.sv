// Reference pictures, memory contents and expected windows for the testbench.
`timescale 1ns/1ps
package rfc_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h004;
  localparam logic [11:0] INVALIDATE_ADDRESS = 12'h008;
  localparam logic [11:0] MBIST_FAIL_ADDRESS = 12'h00C;
  localparam logic [11:0] REF_ADDRESS        = 12'h100;
  localparam logic [31:0] ID_VALUE           = 32'h5246_4301;

  localparam int REF_BASE_LO = 0;
  localparam int REF_BASE_HI = 1;
  localparam int REF_PITCH   = 2;
  localparam int REF_SIZE    = 3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Readable bits of REF_BASE_LO, REF_BASE_HI, REF_PITCH and REF_SIZE
  localparam logic [3:0][31:0] REF_FIELD_MASK = {32'h3FFF_3FFF, 32'h000F_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0};

  // One reference picture
  typedef struct packed {
    logic [39:0] base;
    logic [19:0] pitch;
    logic [13:0] width_m1;
    logic [13:0] height_m1;
  } reference_t;

  // Window request
  typedef struct packed {
    logic [3:0]  ref_index;
    logic [15:0] x;
    logic [15:0] y;
  } request_t;

  function automatic logic [11:0] ref_register(int index, int field);
    return REF_ADDRESS + 12'(16 * index) + 12'(4 * field);
  endfunction

  function automatic logic [31:0] register_value(reference_t picture, int field);
    case (field)
      REF_BASE_LO: return picture.base[31:0] & REF_FIELD_MASK[REF_BASE_LO];
      REF_BASE_HI: return {24'b0, picture.base[39:32]};
      REF_PITCH:   return {12'b0, picture.pitch} & REF_FIELD_MASK[REF_PITCH];
      default:     return {2'b0, picture.height_m1, 2'b0, picture.width_m1};
    endcase
  endfunction

  function automatic reference_t picture_of(logic [3:0][31:0] registers);
    reference_t picture;
    picture.base      = {registers[REF_BASE_HI][7:0], registers[REF_BASE_LO][31:6], 6'b0};
    picture.pitch     = {registers[REF_PITCH][19:6], 6'b0};
    picture.width_m1  = registers[REF_SIZE][13:0];
    picture.height_m1 = registers[REF_SIZE][29:16];
    return picture;
  endfunction

  // MEMORY CONTENTS
  // Same hash as the Python reference model, so that both give the same windows.
  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [31:0] folded;
    logic [31:0] product;
    folded = address[31:0] ^ {address[39:32], 24'b0};
    product = folded * 32'h9E37_79B1;
    return product[31:24];
  endfunction

  function automatic logic [127:0] memory_beat(logic [39:0] address);
    logic [127:0] beat;
    for (int column = 0; column < 16; column++) begin
      beat[8*column +: 8] = memory_byte(address + 40'(column));
    end
    return beat;
  endfunction

  // GEOMETRY
  function automatic int clamp(int value, int limit_m1);
    if (value < 0) begin
      return 0;
    end
    if (value > limit_m1) begin
      return limit_m1;
    end
    return value;
  endfunction

  function automatic logic [39:0] tile_address(reference_t picture, int tile_x, int tile_y);
    return picture.base + 40'(tile_y) * 40'(picture.pitch) + 40'(tile_x) * 40'd64;
  endfunction

  function automatic logic [39:0] sample_address(reference_t picture, int sample_x, int sample_y);
    return tile_address(picture, sample_x >> 4, sample_y >> 2) + 40'((sample_y & 3) * 16 + (sample_x & 15));
  endfunction

  function automatic logic [255:0] window_of(reference_t picture, logic [15:0] x, logic [15:0] y);
    logic [255:0] window;
    int sample_x;
    int sample_y;
    for (int row = 0; row < 4; row++) begin
      sample_y = clamp(int'($signed(y)) + row, int'(picture.height_m1));
      for (int column = 0; column < 8; column++) begin
        sample_x = clamp(int'($signed(x)) + column, int'(picture.width_m1));
        window[8*(8*row+column) +: 8] = memory_byte(sample_address(picture, sample_x, sample_y));
      end
    end
    return window;
  endfunction

  // Tile (tile_x, tile_y) in tag bank {tile_y[0], tile_x[0]} and set {tile_y[2:1], tile_x[3:1]};
  // key selects one of the tiles that share them.
  function automatic int placed_tile_x(int bank, int set, int key);
    return (bank & 1) + 2 * (set & 7) + 16 * (key & 3);
  endfunction

  function automatic int placed_tile_y(int bank, int set, int key);
    return ((bank >> 1) & 1) + 2 * ((set >> 3) & 3) + 8 * (key >> 2);
  endfunction

  // HAZARD COUNTS
  // rfc_hazard_probe fills these from inside the design. Only the hazard build
  // (make hazards) binds it, because the sign-off bench keeps to the ports and
  // also runs on netlists.
  typedef enum int {
    REPLAY_KILL,
    LOOKUP_REPLAY,
    WALK_RESTART,
    ROB_CREDIT_STALL,
    MISS_CREDIT_STALL,
    DRAIN_WAIT,
    HAZARDS
  } hazard_t;

  localparam string HAZARD_NAMES[HAZARDS] = '{"replay_kill", "lookup_replay", "walk_restart", "rob_credit_stall",
                                              "miss_credit_stall", "drain_wait"};

  bit     hazard_probe_on;         // set by the probe at time zero
  string  hazard_hold;             // +hazard_hold=NAME keeps that count at zero
  longint hazard_counts[HAZARDS];

  function automatic void count_hazard(hazard_t hazard);
    if (HAZARD_NAMES[hazard] != hazard_hold) begin
      hazard_counts[hazard]++;
    end
  endfunction

endpackage
