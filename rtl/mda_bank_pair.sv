// Two banks of opposite bin parity sharing one sum adder in their common logic strip.
module mda_bank_pair #(
  parameter int PAIR = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_first,
  input  logic [3:0][8:0]  lane_bin,
  input  logic [3:0][47:0] lane_delayed_data,  // lane updates three edges after the input register
  input  logic [1:0]       access_valid,       // one bit a bank
  input  logic             access_write,
  input  logic [7:0]       access_row,
  input  logic [63:0]      access_wdata,
  output logic [1:0][63:0] read_data,
  output logic             collision,
  output logic             active
);

  // BANKS
  logic [1:0]       update_ready;
  logic [1:0][1:0]  update_lane;
  logic [1:0][63:0] update_base;
  logic [63:0]      update_sum;
  logic [1:0]       bank_collision;
  logic [1:0]       bank_active;

  for (genvar side = 0; side < 2; side++) begin : g_bank
    mda_bank #(
      .BANK (2 * PAIR + side)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid),
      .lane_first   (lane_first),
      .lane_bin     (lane_bin),
      .access_valid (access_valid[side]),
      .access_write (access_write),
      .access_row   (access_row),
      .access_wdata (access_wdata),
      .update_ready (update_ready[side]),
      .update_lane  (update_lane[side]),
      .update_base  (update_base[side]),
      .update_sum   (update_sum),
      .read_data    (read_data[side]),
      .collision    (bank_collision[side]),
      .active       (bank_active[side])
    );
  end

  // SHARED SUM
  // Updates of one cycle all fall in banks of one parity, so the two banks never need the adder in the
  // same cycle. If they do, the streams broke their contract and a collision is reported.
  logic [1:0]  sum_lane;
  logic [63:0] base;
  logic [47:0] addend;
  logic [31:0] addend_real;
  logic [31:0] addend_imaginary;

  assign sum_lane = update_ready[0] ? update_lane[0] : update_lane[1];
  assign base = update_base[0] | update_base[1];
  assign addend = lane_delayed_data[sum_lane];
  assign addend_real = {{8{addend[23]}}, addend[23:0]};
  assign addend_imaginary = {{8{addend[47]}}, addend[47:24]};
  assign update_sum[31:0] = base[31:0] + addend_real;
  assign update_sum[63:32] = base[63:32] + addend_imaginary;

  // STATUS
  assign collision = (|bank_collision) | (&update_ready);
  assign active = |bank_active;

endmodule
