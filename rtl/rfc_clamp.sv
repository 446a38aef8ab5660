// Request input register, clamp to the picture and tile footprint.
module rfc_clamp
  import rfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // REQUEST
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [3:0]            req_ref,
  input  logic [15:0]           req_x,
  input  logic [15:0]           req_y,
  input  logic                  accept_stall,
  input  picture_t [REFS-1:0]   picture,

  // LOOKUP
  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [TAG_BANKS-1:0]  lookup_need,
  output tile_t [TAG_BANKS-1:0] lookup_tile,
  output window_t               lookup_window
);

  // Clamped request as held in the input register. Tiles are sorted by the
  // parity of their coordinate, so each tag bank takes its tile by wiring.
  typedef struct packed {
    logic [3:0]                        ref_index;
    logic [1:0][TILE_X_BITS-1:0]       tile_x;       // by tile_x[0]
    logic [1:0][TILE_Y_BITS-1:0]       tile_y;       // by tile_y[0]
    logic [TAG_BANKS-1:0]              need;
    logic [1:0]                        x_parity;     // tile_x[0] of first and last column
    logic [3:0]                        x_first;      // first clamped column mod 16
    logic [2:0]                        x_last;       // last clamped column mod 8
    logic [2:0]                        x_lead;       // columns left of the picture
    logic [1:0]                        y_parity;     // tile_y[0] of first and last row
    logic [1:0]                        y_first;      // first clamped row mod 4
    logic [1:0]                        y_last;       // last clamped row mod 4
    logic [1:0]                        y_lead;       // rows above the picture
  } clamped_t;

  // HANDSHAKE
  // Requests pass the skid slot, then the input register, which holds them as
  // they came from the pins, then the result register with the clamped view.
  logic        accept;
  logic        input_advance;
  logic        main_advance;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [3:0]  skid_ref;
  logic [15:0] skid_x;
  logic [15:0] skid_y;
  logic        input_valid;
  logic [3:0]  input_ref;
  logic [15:0] input_x;
  logic [15:0] input_y;
  logic        main_valid;
  clamped_t    main;

  assign accept        = req_valid & req_ready;
  assign main_advance  = ~main_valid | lookup_ready;
  assign input_advance = ~input_valid | main_advance;

  always_comb begin
    if (skid_valid)
      skid_valid_next = ~input_advance;
    else
      skid_valid_next = accept & ~input_advance;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid  <= 1'b0;
      input_valid <= 1'b0;
      main_valid  <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (input_advance)
        input_valid <= skid_valid | accept;
      if (main_advance)
        main_valid <= input_valid;
      req_ready <= ~skid_valid_next & ~accept_stall;
    end
  end

  // The skid slot is empty whenever req_ready is high, so it takes the pins
  // every cycle until it holds a request.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_ref <= req_ref;
      skid_x   <= req_x;
      skid_y   <= req_y;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (input_advance) begin
      input_ref <= skid_valid ? skid_ref : req_ref;
      input_x   <= skid_valid ? skid_x : req_x;
      input_y   <= skid_valid ? skid_y : req_y;
    end
  end

  // SOURCE
  logic [3:0]  source_ref;
  logic [15:0] source_x;
  logic [15:0] source_y;
  picture_t    source_picture;

  assign source_ref     = input_ref;
  assign source_x       = input_x;
  assign source_y       = input_y;
  assign source_picture = picture[source_ref];

  // CLAMP
  logic signed [16:0] x_start;
  logic signed [16:0] x_end;
  logic signed [16:0] y_start;
  logic signed [16:0] y_end;
  logic signed [16:0] width_limit;
  logic signed [16:0] height_limit;
  logic [SIZE_BITS-1:0] column_first;
  logic [SIZE_BITS-1:0] column_last;
  logic [SIZE_BITS-1:0] row_first;
  logic [SIZE_BITS-1:0] row_last;

  assign x_start      = 17'(signed'(source_x));
  assign y_start      = 17'(signed'(source_y));
  assign x_end        = x_start + 17'sd7;
  assign y_end        = y_start + 17'sd3;
  assign width_limit  = signed'({3'b000, source_picture.width_m1});
  assign height_limit = signed'({3'b000, source_picture.height_m1});

  always_comb begin
    if (x_start[16])
      column_first = '0;
    else if (x_start > width_limit)
      column_first = source_picture.width_m1;
    else
      column_first = x_start[SIZE_BITS-1:0];

    if (x_end[16])
      column_last = '0;
    else if (x_end > width_limit)
      column_last = source_picture.width_m1;
    else
      column_last = x_end[SIZE_BITS-1:0];

    if (y_start[16])
      row_first = '0;
    else if (y_start > height_limit)
      row_first = source_picture.height_m1;
    else
      row_first = y_start[SIZE_BITS-1:0];

    if (y_end[16])
      row_last = '0;
    else if (y_end > height_limit)
      row_last = source_picture.height_m1;
    else
      row_last = y_end[SIZE_BITS-1:0];
  end

  // FOOTPRINT
  // At most two tile columns and two tile rows; neighbours differ in bit 0.
  logic [TILE_X_BITS-1:0] tile_x_first;
  logic [TILE_X_BITS-1:0] tile_x_last;
  logic [TILE_Y_BITS-1:0] tile_y_first;
  logic [TILE_Y_BITS-1:0] tile_y_last;
  logic [1:0]             x_present;
  logic [1:0]             y_present;
  clamped_t               clamped;

  assign tile_x_first = column_first[SIZE_BITS-1:4];
  assign tile_x_last  = column_last[SIZE_BITS-1:4];
  assign tile_y_first = row_first[SIZE_BITS-1:2];
  assign tile_y_last  = row_last[SIZE_BITS-1:2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      x_present[parity] = (tile_x_first[0] == parity[0]) | (tile_x_last[0] == parity[0]);
      y_present[parity] = (tile_y_first[0] == parity[0]) | (tile_y_last[0] == parity[0]);
      clamped.tile_x[parity] = (tile_x_first[0] == parity[0]) ? tile_x_first : tile_x_last;
      clamped.tile_y[parity] = (tile_y_first[0] == parity[0]) ? tile_y_first : tile_y_last;
    end

    for (int bank = 0; bank < TAG_BANKS; bank++)
      clamped.need[bank] = x_present[bank % 2] & y_present[bank / 2];

    clamped.ref_index = source_ref;
    clamped.x_parity  = {tile_x_last[0], tile_x_first[0]};
    clamped.x_first   = column_first[3:0];
    clamped.x_last    = column_last[2:0];
    clamped.y_parity  = {tile_y_last[0], tile_y_first[0]};
    clamped.y_first   = row_first[1:0];
    clamped.y_last    = row_last[1:0];

    // Only a lead below the window width matters; further left every
    // column clamps to zero and the span is empty.
    clamped.x_lead = source_x[15] ? 3'(3'd0 - source_x[2:0]) : 3'd0;
    clamped.y_lead = source_y[15] ? 2'(2'd0 - source_y[1:0]) : 2'd0;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (main_advance)
      main <= clamped;
  end

  // LOOKUP OUTPUTS
  assign lookup_valid = main_valid;
  assign lookup_need  = main.need;

  always_comb begin
    for (int bank = 0; bank < TAG_BANKS; bank++) begin
      lookup_tile[bank].ref_index = main.ref_index;
      lookup_tile[bank].tile_x    = main.tile_x[bank % 2];
      lookup_tile[bank].tile_y    = main.tile_y[bank / 2];
    end
  end

  // WINDOW SELECTS
  // Column i reads clamped column first + min(max(i - lead, 0), last - first),
  // and rows likewise, so only the low bits of each are needed here.
  logic [2:0] x_span;
  logic [1:0] y_span;
  logic [2:0] x_offset;
  logic [1:0] y_offset;
  logic [1:0] x_half_parity;
  logic [3:0] y_row_parity;

  assign x_span = main.x_last - main.x_first[2:0];
  assign y_span = main.y_last - main.y_first;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      if (3'(column) > main.x_lead)
        x_offset = 3'(column) - main.x_lead;
      else
        x_offset = 3'd0;
      if (x_offset > x_span)
        x_offset = x_span;
      lookup_window.col_sel[column] = main.x_first + 4'(x_offset);
    end

    for (int row = 0; row < 4; row++) begin
      if (2'(row) > main.y_lead)
        y_offset = 2'(row) - main.y_lead;
      else
        y_offset = 2'd0;
      if (y_offset > y_span)
        y_offset = y_span;
      lookup_window.row_sel[row] = main.y_first + y_offset;
    end

    // A half or row index at or beyond the first column or row lies in the
    // first tile, one before it in the second.
    for (int half = 0; half < 2; half++)
      x_half_parity[half] = (1'(half) >= main.x_first[3]) ? main.x_parity[0] : main.x_parity[1];
    for (int row = 0; row < 4; row++)
      y_row_parity[row] = (2'(row) >= main.y_first) ? main.y_parity[0] : main.y_parity[1];

    for (int bank = 0; bank < PIX_BANKS; bank++)
      lookup_window.bank_sel[bank] = {y_row_parity[bank / 2], x_half_parity[bank % 2]};
  end

endmodule
