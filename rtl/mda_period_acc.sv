// Period accumulator: read-modify-write of the 48-bit bin sums.
module mda_period_acc (
  input  logic        clk,
  input  logic        rst_n,

  // operation, straight from the rotator's last iteration register
  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_restart,
  input  logic        op_finish,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [8:0]  op_bin,

  input  logic [15:0] rotated_real,
  input  logic [15:0] rotated_imag,

  output logic        finished_valid,
  output logic [23:0] finished_real,
  output logic [23:0] finished_imag,
  output logic [8:0]  finished_bin,
  output logic        finished_first,
  output logic        finished_last
);

  // SUM MEMORIES
  logic [31:0] low_read;
  logic [15:0] high_read;
  logic        write_enable;
  logic [8:0]  write_bin;
  logic [47:0] write_word;

  mda_sram_2p_512x32 u_sum_low (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op_bin),
    .read_data     (low_read),
    .write_enable  (write_enable),
    .write_address (write_bin),
    .write_data    (write_word[31:0])
  );

  mda_sram_2p_512x16 u_sum_high (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op_bin),
    .read_data     (high_read),
    .write_enable  (write_enable),
    .write_address (write_bin),
    .write_data    (write_word[47:32])
  );

  // READ STAGES
  logic       read_valid;
  logic       read_write;
  logic       read_restart;
  logic       read_finish;
  logic       read_first;
  logic       read_last;
  logic [8:0] read_bin;
  logic       sum_valid;
  logic       sum_write;
  logic       sum_restart;
  logic       sum_finish;
  logic [47:0] sum_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_write <= 1'b0;
      read_restart <= 1'b0;
      read_finish <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_bin <= '0;
      sum_valid <= 1'b0;
      sum_write <= 1'b0;
      sum_restart <= 1'b0;
      sum_finish <= 1'b0;
      finished_first <= 1'b0;
      finished_last <= 1'b0;
      finished_bin <= '0;
    end else begin
      read_valid <= op_valid;
      read_write <= op_write;
      read_restart <= op_restart;
      read_finish <= op_finish;
      read_first <= op_first;
      read_last <= op_last;
      read_bin <= op_bin;
      sum_valid <= read_valid;
      sum_write <= read_write;
      sum_restart <= read_restart;
      sum_finish <= read_finish;
      finished_first <= read_first;
      finished_last <= read_last;
      finished_bin <= read_bin;
    end
  end

  // Memory outputs arrive late in the cycle and go straight into this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
    end else begin
      sum_word <= {high_read, low_read};
    end
  end

  // ACCUMULATE
  logic signed [23:0] real_addend;
  logic signed [23:0] imag_addend;
  logic signed [23:0] real_sum;
  logic signed [23:0] imag_sum;

  assign real_addend = {{8{rotated_real[15]}}, rotated_real};
  assign imag_addend = {{8{rotated_imag[15]}}, rotated_imag};
  assign real_sum = sum_restart ? real_addend : sum_word[23:0] + real_addend;
  assign imag_sum = sum_restart ? imag_addend : sum_word[47:24] + imag_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bin <= '0;
      write_word <= '0;
    end else begin
      write_enable <= sum_valid && sum_write;
      write_bin <= finished_bin;
      write_word <= {imag_sum, real_sum};
    end
  end

  // FINISHED SUMS
  assign finished_valid = sum_valid && sum_finish;
  assign finished_real = sum_word[23:0];
  assign finished_imag = sum_word[47:24];

endmodule
