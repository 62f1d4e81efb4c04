// Turns an atom-store record into the packet for the engines. The dimensions
// x, y and z take turns cycle by cycle on one multiplier, which forms the powers
// W_2 to W_4 of each frac, and on one stage that forms the odd multiples of
// every power. Each of the 20 weight sums has one adder and three sums that
// rotate, so the sum of the dimension in turn is always at the adder input.
module spline_unit
  import spline_constants_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            flush,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [255:0]    in_record,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [1279:0]   out_packet
);

  localparam int SUM_WIDTH = 35;

  // handshake
  logic        busy;
  logic        accept;
  logic [14:0] phase;

  assign in_ready = !busy;
  assign accept = in_valid && !busy;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy      <= 1'b0;
      phase     <= '0;
      out_valid <= 1'b0;
    end else begin
      phase <= {phase[13:0], accept};

      if (accept) begin
        busy <= 1'b1;
      end else if (out_valid && out_ready) begin
        busy <= 1'b0;
      end

      if (phase[14]) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // held record, bits 255:250 are always zero
  logic [249:0] record;

  always_ff @(posedge clk) begin
    if (accept) begin
      record <= in_record[249:0];
    end
  end

  // dimension in turn
  logic [2:0] multiply_turn;
  logic [2:0] power_turn;
  logic [2:0] load_turn;

  for (genvar d = 0; d < 3; d++) begin : g_turn
    assign multiply_turn[d] = phase[d] || phase[d+3] || phase[d+6];
    assign power_turn[d] = multiply_turn[d] || phase[d+9];
    assign load_turn[d] = phase[d+2] || phase[d+5] || phase[d+8];
  end

  // powers of frac
  logic [2:0][15:0]   power;
  logic [15:0]        power_pick;
  logic [15:0]        frac_pick;
  logic signed [33:0] product;
  logic [16:0]        rounded;

  always_comb begin
    power_pick = '0;
    frac_pick = '0;
    for (int d = 0; d < 3; d++) begin
      power_pick = power_pick | ({16{power_turn[d]}} & power[d]);
      frac_pick = frac_pick | ({16{multiply_turn[d]}} & record[20*d +: 16]);
    end
  end

  pme_mult #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_power (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (multiply_turn != '0),
    .a         ({1'b0, power_pick}),
    .b         ({1'b0, frac_pick}),
    .out_valid (),
    .product   (product)
  );

  // The product is below 2^32, so rounding only needs bits 31:15.
  assign rounded = product[31:15] + 17'd1;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      if (accept) begin
        power[d] <= in_record[20*d +: 16];
      end else if (load_turn[d]) begin
        power[d] <= rounded[16:1];
      end
    end
  end

  // odd multiples of the power in turn
  logic [15:0] times1;
  logic [17:0] times3;
  logic [18:0] times5;
  logic [15:0] times1_late;
  logic [17:0] times3_late;
  logic [26:0] times1365;
  logic [31:0] multiple [1:5];

  always_ff @(posedge clk) begin
    if (phase[11:0] != '0) begin
      times1 <= power_pick;
      times3 <= 18'(power_pick) + (18'(power_pick) << 1);
      times5 <= 19'(power_pick) + (19'(power_pick) << 2);
    end

    if (phase[12:1] != '0) begin
      times1_late <= times1;
      times3_late <= times3;
      times1365 <= 27'(times5) + (27'(times5) << 4) + (27'(times5) << 8);
    end

    if (phase[13:2] != '0) begin
      multiple[1] <= 32'(times1_late);
      multiple[2] <= 32'(times3_late);
      multiple[3] <= (32'(times1365) << 1) + 32'(times1_late);
      multiple[4] <= (32'(times1365) << 3) + 32'(times3_late);
      multiple[5] <= (32'(times1365) << 5) + (32'(times1_late) << 3) + 32'(times3_late);
    end
  end

  // Negative terms are added inverted, and their +1 is part of the start value
  // together with the k = 0 term and the rounding half.
  function automatic logic [SUM_WIDTH-1:0] start_value(int j, int o);
    longint total;
    total = (longint'(SPLINE_COEFF[j][o][0]) <<< 16) + (longint'(1) << 18);
    for (int k = 1; k < 5; k++) begin
      if (SPLINE_COEFF[j][o][k] < 0) begin
        total = total + 1;
      end
    end
    return SUM_WIDTH'(total);
  endfunction

  // weight sums, W_k of x, y and z in phases 3k to 3k + 2
  logic [3:0] add_power;
  logic       rotate;

  for (genvar k = 1; k < 5; k++) begin : g_add
    assign add_power[k-1] = phase[3*k] || phase[3*k+1] || phase[3*k+2];
  end

  assign rotate = add_power != '0;

  for (genvar j = 0; j < 5; j++) begin : g_point
    for (genvar o = 0; o < 4; o++) begin : g_order
      logic [SUM_WIDTH-1:0] term;
      logic [SUM_WIDTH-1:0] sum [3];

      always_comb begin
        term = '0;
        for (int k = 1; k < 5; k++) begin
          if (SPLINE_FACTOR[j][o][k] != 0) begin
            if (SPLINE_COEFF[j][o][k] < 0) begin
              term = term | ({SUM_WIDTH{add_power[k-1]}}
                             & ~(SUM_WIDTH'(multiple[SPLINE_FACTOR[j][o][k]])
                                 << SPLINE_SHIFT[j][o][k]));
            end else begin
              term = term | ({SUM_WIDTH{add_power[k-1]}}
                             & (SUM_WIDTH'(multiple[SPLINE_FACTOR[j][o][k]])
                                << SPLINE_SHIFT[j][o][k]));
            end
          end
        end
      end

      // After phase 14 the sums of x, y and z stand in sum[0], sum[1] and sum[2].
      always_ff @(posedge clk) begin
        if (rotate) begin
          sum[0] <= sum[1];
          sum[1] <= sum[2];
          sum[2] <= (add_power[0] ? start_value(j, o) : sum[0]) + term;
        end
      end

      for (genvar d = 0; d < 3; d++) begin : g_theta
        assign out_packet[16*(20*d+5*o+j) +: 16] = sum[d][SUM_WIDTH-1:19];
      end
    end
  end

  // packet
  assign out_packet[963:960] = record[19:16];
  assign out_packet[967:964] = record[39:36];
  assign out_packet[971:968] = record[59:56];
  assign out_packet[1161:972] = record[249:60];
  assign out_packet[1279:1162] = '0;

endmodule
