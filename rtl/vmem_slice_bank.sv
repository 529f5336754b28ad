module vmem_slice_bank
  import vmem_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic [2:0]            group,
  input  logic [2:0]            rotate,
  input  logic                  enable,
  input  logic                  write,
  input  logic                  write_enable,
  input  logic [1:0]            shape,
  input  logic                  tile,
  input  logic                  wrap,
  input  logic                  odd,
  input  logic [COORD_BITS-1:0] y,

  output logic                  access,
  output logic                  read,
  output logic [ADDR_BITS-1:0]  address,
  output logic                  line_in_range,
  output logic [5:0]            pair_offset,
  output logic [1:0]            returned
);

  localparam logic [2:0] BANK_LOW = 3'(POSITION);
  localparam int GEOMETRY_BITS = 13;

  // column line offset, block row and block column of every logical pair
  function automatic logic [64*GEOMETRY_BITS-1:0] geometry_table();
    logic [64*GEOMETRY_BITS-1:0] table_bits;
    for (int pair = 0; pair < 64; pair++)
      table_bits[GEOMETRY_BITS*pair +: GEOMETRY_BITS] = {6'(13 * pair % 64), 4'(pair / 5), 3'(pair % 5)};
    return table_bits;
  endfunction

  localparam logic [64*GEOMETRY_BITS-1:0] GEOMETRY = geometry_table();

  logic [5:0] pair;
  logic [5:0] column_offset;
  logic [3:0] block_row;
  logic [2:0] block_column;

  assign pair = {group, BANK_LOW} - 6'(rotate);
  assign {column_offset, block_row, block_column} = GEOMETRY[GEOMETRY_BITS*pair +: GEOMETRY_BITS];

  // returned halves, bit 0 even pixel, bit 1 odd pixel: the pixels of the pair that lie in the
  // shape and among the first LANES pixels of the shape, which are the lanes that reach rd_data
  if (LANES < 64) begin : g_first_lanes
    // row pixels below LANES, column lines below LANES, block rows below LANES / 8 and, since
    // a transposed block's lanes run down its pixel columns, transposed pixel columns below
    // LANES / 8 (the even pixel of block column c is pixel column 2c - odd, the odd one 2c + 1 - odd)
    localparam int ROW_PAIRS = LANES / 2;
    localparam int BLOCK_LINES = LANES / 8;
    localparam int BLOCK_PAIRS = LANES / 16;

    always_comb
      case (shape)
        SHAPE_ROW: begin
          returned[0] = odd ? pair != 6'd0 && pair <= 6'(ROW_PAIRS) : pair < 6'(ROW_PAIRS);
          returned[1] = pair < 6'(ROW_PAIRS);
        end
        SHAPE_COLUMN: returned = {odd, !odd} & {2{column_offset < 6'(LANES)}};
        SHAPE_BLOCK: begin
          returned[0] = block_row < 4'(BLOCK_LINES) && (odd ? block_column != 3'd0 : block_column != 3'd4);
          returned[1] = block_row < 4'(BLOCK_LINES) && block_column != 3'd4;
        end
        default: begin
          returned[0] = block_row < 4'd8 && (odd ? block_column != 3'd0 && block_column <= 3'(BLOCK_PAIRS)
                                                 : block_column < 3'(BLOCK_PAIRS));
          returned[1] = block_row < 4'd8 && block_column < 3'(BLOCK_PAIRS);
        end
      endcase
  end else begin : g_all_lanes
    // every pixel of the shape; written as a mask of its own, it synthesizes to the netlist of
    // the hardened slice
    always_comb
      case (shape)
        SHAPE_ROW: begin
          returned[0] = odd ? pair != 6'd0 && pair <= 6'd32 : pair < 6'd32;
          returned[1] = pair < 6'd32;
        end
        SHAPE_COLUMN: returned = {odd, !odd};
        default: begin
          returned[0] = block_row < 4'd8 && (odd ? block_column != 3'd0 : block_column != 3'd4);
          returned[1] = block_row < 4'd8 && block_column != 3'd4;
        end
      endcase
  end

  // pixel pair offset from the origin
  always_comb
    case (shape)
      SHAPE_ROW: pair_offset = pair;
      SHAPE_COLUMN: pair_offset = '0;
      default: pair_offset = 6'(block_column);
    endcase

  // line address
  // the offset is below 64, so the line is in range when the origin line is in the
  // tile and there is no carry, or when it lies in lines -128 to -1 and there is one
  logic [7:0] column_line;
  logic [7:0] block_line;
  logic [6:0] line;
  logic       line_carry;

  assign column_line = {1'b0, y[6:0]} + 8'(column_offset);
  assign block_line = {1'b0, y[6:0]} + 8'(block_row);

  always_comb
    if (write || shape == SHAPE_ROW)
      {line_carry, line} = {1'b0, y[6:0]};
    else if (shape == SHAPE_COLUMN)
      {line_carry, line} = column_line;
    else
      {line_carry, line} = block_line;

  assign line_in_range = wrap || (y[9:7] == 3'b000 && !line_carry) || (y[9:7] == 3'b111 && line_carry);

  // memory port
  assign read = enable && !write && returned != '0;
  assign access = write ? enable && write_enable : read;
  assign address = {tile, line};

endmodule
