package vmem_model;

  // lanes of the read port, as the design is built
  localparam int LANES = vmem_pkg::LANES;
  localparam int TILE_SIZE = 128;

  localparam logic [1:0] ROW = 2'd0;
  localparam logic [1:0] COLUMN = 2'd1;
  localparam logic [1:0] BLOCK = 2'd2;
  localparam logic [1:0] BLOCK_T = 2'd3;

  typedef struct packed {
    logic [15:0] border;
    logic [7:0]  width0;
    logic [7:0]  height0;
    logic [7:0]  width1;
    logic [7:0]  height1;
    logic        parity_invert;
  } config_t;

  localparam config_t CONFIG_RESET = '{border: 16'h0, width0: 8'd128, height0: 8'd128,
                                       width1: 8'd128, height1: 8'd128, parity_invert: 1'b0};

  // lane data, which lanes are predicted, and the parity flag
  typedef struct packed {
    logic [LANES*16-1:0] data;
    logic [LANES-1:0]    known;
    logic                error;
    logic                error_known;
  } read_t;

  typedef struct packed {
    int            taken;
    logic          tile;
    logic [6:0]    line;
    logic          segment;
    logic [1023:0] data;
  } beat_t;

  // a recent write and the segment it replaced
  typedef struct packed {
    int            slot;
    logic          tile;
    logic [6:0]    line;
    logic          segment;
    logic [1023:0] old_pixel;
    logic [63:0]   old_parity;
    logic [63:0]   old_valid;
  } write_t;

  // memory of both tiles, pixel by pixel
  logic [15:0] pixel  [2][TILE_SIZE][TILE_SIZE];
  logic        parity [2][TILE_SIZE][TILE_SIZE];
  logic        valid  [2][TILE_SIZE][TILE_SIZE];

  // fill position and beats taken but not yet written
  logic       fill_tile;
  logic [6:0] fill_line;
  logic       fill_segment;
  beat_t      beats[$];
  write_t     recent_writes[$];

  logic [15:0] error_count;
  logic        parity_seen;

  function automatic int floor_mod(int value, int modulus);
    int result = value % modulus;
    return (result < 0) ? result + modulus : result;
  endfunction

  function automatic int signed_coordinate(logic [9:0] field);
    return int'($signed(field));
  endfunction

  function automatic int effective_size(logic [7:0] size);
    return (size > 8'd128) ? 128 : int'(size);
  endfunction

  function automatic void clear_memory();
    foreach (valid[t, y, x]) begin
      valid[t][y][x] = 1'b0;
      pixel[t][y][x] = 16'h0;
      parity[t][y][x] = 1'b0;
    end
  endfunction

  function automatic void reset_clock_domain_state();
    fill_tile = 1'b0;
    fill_line = 7'd0;
    fill_segment = 1'b0;
    beats.delete();
    recent_writes.delete();
    error_count = 16'h0;
    parity_seen = 1'b0;
  endfunction

  function automatic void start();
    clear_memory();
    reset_clock_domain_state();
  endfunction

  // pixel coordinates of lane n
  function automatic void lane_pixel(logic [23:0] request, int lane, output int x, output int y);
    int x0 = signed_coordinate(request[9:0]);
    int y0 = signed_coordinate(request[19:10]);
    case (request[21:20])
      ROW:     begin x = x0 + lane;     y = y0;            end
      COLUMN:  begin x = x0;            y = y0 + lane;     end
      BLOCK:   begin x = x0 + lane % 8; y = y0 + lane / 8; end
      default: begin x = x0 + lane / 8; y = y0 + lane % 8; end
    endcase
  endfunction

  function automatic read_t read(logic [23:0] request, config_t cfg);
    read_t result;
    logic wrap = request[23];
    logic tile = request[22];
    int width = effective_size(tile ? cfg.width1 : cfg.width0);
    int height = effective_size(tile ? cfg.height1 : cfg.height0);
    result = '0;
    result.error_known = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      int x, y, stored_x, stored_y;
      logic in_tile;
      lane_pixel(request, lane, x, y);
      stored_x = floor_mod(x, TILE_SIZE);
      stored_y = floor_mod(y, TILE_SIZE);
      if (wrap) in_tile = (stored_x < width) && (stored_y < height);
      else in_tile = (x >= 0) && (x < width) && (y >= 0) && (y < height);

      if (!in_tile) begin
        result.data[16*lane +: 16] = cfg.border;
        result.known[lane] = 1'b1;
      end else if (valid[tile][stored_y][stored_x]) begin
        result.data[16*lane +: 16] = pixel[tile][stored_y][stored_x];
        result.known[lane] = 1'b1;
        if ((^pixel[tile][stored_y][stored_x]) ^ parity[tile][stored_y][stored_x]) result.error = 1'b1;
      end else begin
        result.error_known = 1'b0;
      end
    end

    // a known error stands even when other lanes are unknown
    if (result.error) result.error_known = 1'b1;
    return result;
  endfunction

  function automatic void write_segment(logic tile, logic [6:0] line, logic segment,
                                        logic [1023:0] data, logic parity_invert, logic certain);
    for (int q = 0; q < 64; q++) begin
      int x = 64 * int'(segment) + q;
      pixel[tile][line][x] = data[16*q +: 16];
      parity[tile][line][x] = (^data[16*q +: 16]) ^ parity_invert;
      valid[tile][line][x] = certain;
    end
  endfunction

  function automatic void forget_segment(logic tile, logic [6:0] line, logic segment);
    for (int q = 0; q < 64; q++) valid[tile][line][64*int'(segment) + q] = 1'b0;
  endfunction

  function automatic logic [8:0] fill_position();
    return {fill_tile, fill_line, fill_segment};
  endfunction

  function automatic void set_fill_position(logic [8:0] position);
    {fill_tile, fill_line, fill_segment} = position;
  endfunction

  // beat taken at the clock edge that ends cycle `cycle`
  function automatic void take_beat(int cycle, logic [1023:0] data);
    beats.push_back('{taken: cycle, tile: fill_tile, line: fill_line, segment: fill_segment, data: data});
    if (fill_segment == 1'b0) begin
      fill_segment = 1'b1;
    end else begin
      fill_segment = 1'b0;
      if (fill_line == 7'd127) fill_tile = ~fill_tile;
      fill_line = fill_line + 7'd1;
    end
  endfunction

  function automatic logic fill_busy();
    return beats.size() != 0;
  endfunction

  function automatic int beats_waiting();
    return beats.size();
  endfunction

  function automatic logic written_in(int slot);
    foreach (recent_writes[i])
      if (recent_writes[i].slot == slot) return 1'b1;
    return 1'b0;
  endfunction

  // slot without a read: write the oldest beat taken before this cycle
  function automatic logic write_slot(int slot, logic parity_invert, logic certain);
    beat_t beat;
    write_t record;
    if (beats.size() == 0 || beats[0].taken > slot - 1) return 1'b0;
    beat = beats.pop_front();
    record = '{slot: slot, tile: beat.tile, line: beat.line, segment: beat.segment, default: '0};
    for (int q = 0; q < 64; q++) begin
      int x = 64 * int'(beat.segment) + q;
      record.old_pixel[16*q +: 16] = pixel[beat.tile][beat.line][x];
      record.old_parity[q] = parity[beat.tile][beat.line][x];
      record.old_valid[q] = valid[beat.tile][beat.line][x];
    end
    write_segment(beat.tile, beat.line, beat.segment, beat.data, parity_invert, certain);
    recent_writes.push_back(record);
    while (recent_writes.size() > 8) void'(recent_writes.pop_front());
    return 1'b1;
  endfunction

  // rst_n asserted in cycle `cycle` and the logic reset `settle` edges later:
  // beats in the buffer are lost, and so is every write whose slot is
  // cycle + settle - 3 or later, since a write reaches the memory only if the
  // logic is not reset by the end of cycle slot + 3 (rst_n still 1 at the end
  // of cycle slot + 1 with the usual two edges)
  function automatic void clock_reset(int cycle, int settle = 2);
    for (int i = recent_writes.size() - 1; i >= 0; i--)
      if (recent_writes[i].slot >= cycle + settle - 3)
        for (int q = 0; q < 64; q++) begin
          int x = 64 * int'(recent_writes[i].segment) + q;
          pixel[recent_writes[i].tile][recent_writes[i].line][x] = recent_writes[i].old_pixel[16*q +: 16];
          parity[recent_writes[i].tile][recent_writes[i].line][x] = recent_writes[i].old_parity[q];
          valid[recent_writes[i].tile][recent_writes[i].line][x] = recent_writes[i].old_valid[q];
        end
    reset_clock_domain_state();
  endfunction

  function automatic void count_read(logic error);
    if (error) begin
      parity_seen = 1'b1;
      if (error_count != 16'hFFFF) error_count = error_count + 16'h1;
    end
  endfunction

  function automatic void clear_errors();
    error_count = 16'h0;
    parity_seen = 1'b0;
  endfunction

  function automatic logic [23:0] make_request(logic wrap, logic tile, logic [1:0] shape, int x0, int y0);
    logic [9:0] x_field = x0[9:0];
    logic [9:0] y_field = y0[9:0];
    return {wrap, tile, shape, y_field, x_field};
  endfunction

endpackage
