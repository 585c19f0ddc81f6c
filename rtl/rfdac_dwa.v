// Data-weighted averaging selector

module rfdac_dwa (
  input  wire              clk,
  input  wire              rst_n,
  input  wire signed [5:0] code_i,
  input  wire signed [5:0] code_q,
  output wire [4:0]        magnitude_i,
  output wire [4:0]        magnitude_q,
  output wire [30:0]       unary_i,
  output wire [30:0]       unary_q,
  output wire              sign_i,
  output wire              sign_q
);

  wire [5:0]  code      [0:1];
  wire [4:0]  magnitude [0:1];
  wire [30:0] unary     [0:1];
  wire        sign      [0:1];

  genvar rail;
  genvar level;

  assign code[0] = code_i;
  assign code[1] = code_q;

  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
      // sign and magnitude
      wire [4:0]  negated;
      reg         sign_16_q;
      reg  [4:0]  magnitude_16_q;

      // pointers, one for each sign
      wire [4:0]  advance_pos;
      wire [4:0]  advance_neg;
      wire [5:0]  beyond_pos;
      wire [5:0]  beyond_neg;
      wire [4:0]  wrapped_pos;
      wire [4:0]  wrapped_neg;
      reg  [4:0]  pointer_pos_q;
      reg  [4:0]  pointer_neg_q;
      reg         sign_17_q;
      reg  [4:0]  start_17_q;
      reg  [4:0]  count_17_q;

      // rotated thermometer
      wire [30:0] thermometer;
      wire [30:0] rotated [0:5];
      reg         sign_18_q;
      reg  [30:0] unary_18_q;

      // split the code into sign and magnitude, edge 16
      assign negated = 5'd0 - code[rail][4:0];

      always @(posedge clk) begin
        if (!rst_n) begin
          sign_16_q      <= 1'b0;
          magnitude_16_q <= 5'd0;
        end else begin
          sign_16_q      <= code[rail][5];
          magnitude_16_q <= code[rail][5] ? negated : code[rail][4:0];
        end
      end

      // advance both pointers by the magnitude modulo 31
      // Both pointers advance, so that the sign selects only which one is stored
      // and the mux stays out of the one-cycle loop. The sum plus one reaches 32
      // exactly when the sum wraps, and its low bits are then the wrapped value.
      assign advance_pos = pointer_pos_q + magnitude_16_q;
      assign advance_neg = pointer_neg_q + magnitude_16_q;
      assign beyond_pos  = {1'b0, pointer_pos_q} + {1'b0, magnitude_16_q} + 6'd1;
      assign beyond_neg  = {1'b0, pointer_neg_q} + {1'b0, magnitude_16_q} + 6'd1;
      assign wrapped_pos = beyond_pos[5] ? beyond_pos[4:0] : advance_pos;
      assign wrapped_neg = beyond_neg[5] ? beyond_neg[4:0] : advance_neg;

      // move the pointer of the code's sign, edge 17
      always @(posedge clk) begin
        if (!rst_n) begin
          pointer_pos_q <= 5'd0;
          pointer_neg_q <= 5'd0;
          sign_17_q     <= 1'b0;
          start_17_q    <= 5'd0;
          count_17_q    <= 5'd0;
        end else begin
          pointer_pos_q <= sign_16_q ? pointer_pos_q : wrapped_pos;
          pointer_neg_q <= sign_16_q ? wrapped_neg : pointer_neg_q;
          sign_17_q     <= sign_16_q;
          start_17_q    <= sign_16_q ? pointer_neg_q : pointer_pos_q;
          count_17_q    <= magnitude_16_q;
        end
      end

      // make the thermometer of the magnitude
      assign thermometer = ~(31'h7fffffff << count_17_q);

      // rotate it to start at the pointer
      assign rotated[0] = thermometer;

      for (level = 0; level < 5; level = level + 1) begin : g_rotate
        assign rotated[level+1] = start_17_q[level]
                                ? {rotated[level][30-(1<<level):0], rotated[level][30:31-(1<<level)]}
                                : rotated[level];
      end

      // register the cells, edge 18
      always @(posedge clk) begin
        if (!rst_n) begin
          sign_18_q  <= 1'b0;
          unary_18_q <= 31'd0;
        end else begin
          sign_18_q  <= sign_17_q;
          unary_18_q <= rotated[5];
        end
      end

      assign magnitude[rail] = magnitude_16_q;
      assign unary[rail]     = unary_18_q;
      assign sign[rail]      = sign_18_q;
    end
  endgenerate

  assign magnitude_i = magnitude[0];
  assign magnitude_q = magnitude[1];
  assign unary_i     = unary[0];
  assign unary_q     = unary[1];
  assign sign_i      = sign[0];
  assign sign_q      = sign[1];

endmodule
