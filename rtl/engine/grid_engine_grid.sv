// Grid banks and their ports. Spread runs each point through a read, add and
// masked write loop that takes the newest of three pending updates instead of
// the bank word, gather reads the potential, and clear, load and unload walk
// the banks in local beat order. A new step cancels every write of the old one.
module grid_engine_grid
  import grid_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         phase,
  input  logic               phase_change,
  input  row_control_t       point_control,
  input  atom_packet_t       packet [2],
  input  logic signed [31:0] increment,
  output logic signed [31:0] potential,
  input  logic               credit,
  input  logic               load_valid,
  input  logic [127:0]       load_data,
  output logic               gout_valid,
  output logic [127:0]       gout_data
);

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [6:0] address;
    logic       half;
  } point_tag_t;

  logic spread;
  logic point_phase;

  assign spread = phase == PHASE_SPREAD;
  assign point_phase = spread || phase == PHASE_GATHER;

  // point address
  logic [3:0] point_x;
  logic [3:0] point_y;
  logic [3:0] point_z;
  point_tag_t point_tag;

  assign point_x = packet[point_control.buffer].base_x + 4'd12 + 4'(point_control.step);
  assign point_y = packet[point_control.buffer].base_y + 4'd12 + 4'(point_control.jy);
  assign point_z = packet[point_control.buffer].base_z + 4'd12 + 4'(point_control.jz);

  always_comb begin
    point_tag.valid = spread && point_control.owned;
    point_tag.bank = point_x[2:1];
    point_tag.address = {point_z, point_y[3:2], point_x[3]};
    point_tag.half = point_x[0];
  end

  // unload beats
  logic       unload_read;
  logic [7:0] unload_beat;
  logic [7:0] unload_base;

  assign unload_read = phase == PHASE_UNLOAD && credit;
  assign unload_base = phase_change ? 8'd0 : unload_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_beat <= 8'd0;
    end else begin
      unload_beat <= unload_base + 8'(unload_read);
    end
  end

  // read port
  logic [3:0] read_enable;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 4'd0;
    end else if (unload_read) begin
      read_enable <= unload_base[0] ? 4'b1100 : 4'b0011;
    end else if (point_phase && point_control.owned) begin
      read_enable <= 4'b0001 << point_tag.bank;
    end else begin
      read_enable <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_read) begin
      read_address <= {unload_base[7:2], unload_base[1]};
    end else begin
      read_address <= point_tag.address;
    end
  end

  // unload pipeline
  logic [2:0] unload_valid;
  logic [2:0] unload_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_valid <= 3'd0;
    end else if (phase_change) begin
      unload_valid <= {2'd0, unload_read};
    end else begin
      unload_valid <= {unload_valid[1:0], unload_read};
    end
  end

  always_ff @(posedge clk) begin
    unload_upper <= {unload_upper[1:0], unload_base[0]};
  end

  // banks
  logic [63:0] read_data [4];
  logic [63:0] bank_data [4];
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [1:0]  write_half;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    grid_bank_ram u_bank (
      .clk          (clk),
      .read_enable  (read_enable[b]),
      .read_address (read_address),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b] && !phase_change),
      .write_address(write_address),
      .write_data   (b % 2 == 0 ? even_data : odd_data),
      .write_mask   ({{32{write_half[1]}}, {32{write_half[0]}}})
    );
  end

  always_ff @(posedge clk) begin
    bank_data <= read_data;
  end

  // unload beat out
  always_ff @(posedge clk) begin
    if (rst) begin
      gout_valid <= 1'b0;
    end else begin
      gout_valid <= unload_valid[2] && !phase_change;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_upper[2]) begin
      gout_data <= {bank_data[3], bank_data[2]};
    end else begin
      gout_data <= {bank_data[1], bank_data[0]};
    end
  end

  // Point tags from the read (t) to one cycle past the write (t + 4)
  point_tag_t read_tag;
  point_tag_t data_tag;
  point_tag_t add_tag;
  point_tag_t write_tag;
  point_tag_t old_tag;

  always_ff @(posedge clk) begin
    read_tag <= point_tag;
    data_tag <= read_tag;
    add_tag <= data_tag;
    write_tag <= add_tag;
    old_tag <= write_tag;
    if (rst || phase_change) begin
      read_tag.valid <= 1'b0;
      data_tag.valid <= 1'b0;
      add_tag.valid <= 1'b0;
      write_tag.valid <= 1'b0;
      old_tag.valid <= 1'b0;
    end
  end

  // Pending updates of the same half word, compared one cycle ahead of the
  // add. The point one behind is then in the write register, two behind in
  // old_sum and three behind in older_sum, whose write lands on the edge that
  // reads this point and so is not yet seen by it.
  function automatic logic same_half_word(point_tag_t a, point_tag_t b);
    return a.valid && b.valid && a.bank == b.bank && a.address == b.address && a.half == b.half;
  endfunction

  logic [2:0] pending_match;

  always_ff @(posedge clk) begin
    pending_match[0] <= same_half_word(data_tag, add_tag);
    pending_match[1] <= same_half_word(data_tag, write_tag);
    pending_match[2] <= same_half_word(data_tag, old_tag);
  end

  // bank word of the point
  logic [63:0] point_word;

  assign point_word = bank_data[add_tag.bank];
  assign potential = add_tag.half ? point_word[63:32] : point_word[31:0];

  // accumulate
  logic [31:0] write_sum;
  logic [31:0] old_sum;
  logic [31:0] older_sum;
  logic [31:0] point_base;
  logic [31:0] point_sum;

  always_comb begin
    if (pending_match[0]) begin
      point_base = write_sum;
    end else if (pending_match[1]) begin
      point_base = old_sum;
    end else if (pending_match[2]) begin
      point_base = older_sum;
    end else begin
      point_base = potential;
    end
  end

  assign point_sum = point_base + increment;

  always_ff @(posedge clk) begin
    write_sum <= point_sum;
    old_sum <= write_sum;
    older_sum <= old_sum;
  end

  // load beats
  logic       load_write;
  logic [7:0] load_beat;
  logic [7:0] load_base;

  assign load_write = phase == PHASE_LOAD && load_valid;
  assign load_base = phase_change ? 8'd0 : load_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_beat <= 8'd0;
    end else begin
      load_beat <= load_base + 8'(load_write);
    end
  end

  // Clear runs on the write register itself, from address 0 on the cycle
  // after the step change to address 127.
  logic clear_start;
  logic clearing;
  logic clear_next;

  assign clear_start = phase_change && phase == PHASE_CLEAR;
  assign clear_next = clear_start || (clearing && !phase_change && write_address != 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else begin
      clearing <= clear_next;
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 4'd0;
    end else if (clear_next) begin
      write_enable <= 4'b1111;
    end else if (load_write) begin
      write_enable <= load_base[0] ? 4'b1100 : 4'b0011;
    end else if (add_tag.valid && !phase_change) begin
      write_enable <= 4'b0001 << add_tag.bank;
    end else begin
      write_enable <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      write_address <= 7'd0;
      even_data <= 64'd0;
      odd_data <= 64'd0;
      write_half <= 2'b11;
    end else if (clear_next) begin
      write_address <= write_address + 7'd1;
    end else if (load_write) begin
      write_address <= {load_base[7:2], load_base[1]};
      even_data <= load_data[63:0];
      odd_data <= load_data[127:64];
      write_half <= 2'b11;
    end else begin
      write_address <= add_tag.address;
      even_data <= {point_sum, point_sum};
      odd_data <= {point_sum, point_sum};
      write_half <= add_tag.half ? 2'b10 : 2'b01;
    end
  end

endmodule
