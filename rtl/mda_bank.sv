// One cross-spectrum bank with its own request, read, output and sum registers.
module mda_bank #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      lane_valid,      // top input registers of the four lanes
  input  logic [3:0]      lane_first,
  input  logic [3:0][8:0] lane_bin,
  input  logic            access_valid,    // idle-time access addressed to this bank
  input  logic            access_write,
  input  logic [7:0]      access_row,
  input  logic [63:0]     access_wdata,
  output logic            update_ready,    // the output register holds an update to be summed
  output logic [1:0]      update_lane,
  output logic [63:0]     update_base,     // stored word, or zero for the first record
  input  logic [63:0]     update_sum,
  output logic [63:0]     read_data,       // bank output register
  output logic            collision,       // two requests met in this cycle
  output logic            active           // an update or access remains after the next edge
);

  // LANE SELECT
  logic [3:0]      hit;
  logic [3:0]      masked_first;
  logic [3:0][7:0] masked_row;
  logic            hit_any;
  logic            select_first;
  logic [7:0]      select_row;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hit
    localparam logic [2:0] SLOT = 3'((BANK + 8 - 2 * lane) % 8);
    localparam logic [1:0] LANE = 2'(lane);

    assign hit[lane] = lane_valid[lane] && (lane_bin[lane][2:0] == SLOT);
    assign masked_first[lane] = hit[lane] & lane_first[lane];
    assign masked_row[lane] = {8{hit[lane]}} & {LANE, lane_bin[lane][8:3]};
  end

  // At most one lane hits a bank while the streams keep their contract, so the select is an AND-OR.
  assign hit_any = |hit;
  assign select_first = |masked_first;
  assign select_row = masked_row[0] | masked_row[1] | masked_row[2] | masked_row[3];

  // CLOCK GATE
  logic request_read;
  logic request_update;
  logic pending_read;
  logic pending_update;
  logic output_update;
  logic sum_valid;
  logic gate_enable;
  logic bank_clk;

  // The gate also opens in reset, so that the registers behind it see clock edges in reset.
  assign gate_enable = hit_any | access_valid | request_read | pending_read | output_update | sum_valid | !rst_n;

  mda_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // PIPELINE CONTROL
  logic access_read;
  logic access_load;

  assign access_read = access_valid && !access_write;
  assign access_load = access_valid && access_write;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_update <= 1'b0;
      pending_read <= 1'b0;
      pending_update <= 1'b0;
      output_update <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      request_read <= hit_any | access_read;
      request_update <= hit_any;
      pending_read <= request_read;
      pending_update <= request_update;
      output_update <= pending_update;
      sum_valid <= output_update | access_load;
    end
  end

  // PIPELINE REGISTERS
  // The update data waits in the lanes' own delay registers and joins at the sum, so only the row and
  // the record flag travel with the request. The output register takes the memory output on every
  // open edge with no logic in front of it. Its value from the edge after a read is the one used.
  logic        request_first;
  logic [7:0]  request_row;
  logic        pending_first;
  logic [7:0]  pending_row;
  logic        output_first;
  logic [7:0]  output_row;
  logic [7:0]  sum_row;
  logic [63:0] sum_value;
  logic [63:0] memory_data;

  always_ff @(posedge bank_clk) begin
    request_first <= select_first;
    request_row <= hit_any ? select_row : access_row;
    pending_first <= request_first;
    pending_row <= request_row;
    output_first <= pending_first;
    output_row <= pending_row;
    read_data <= memory_data;
    if (output_update) begin
      sum_row <= output_row;
      sum_value <= update_sum;
    end else begin
      sum_row <= access_row;
      sum_value <= access_wdata;
    end
  end

  assign update_ready = output_update;
  assign update_lane = output_row[7:6];
  assign update_base = {64{output_update && !output_first}} & read_data;

  // MEMORY PORT
  logic       memory_enable;
  logic [7:0] memory_address;

  // A write and a read in one cycle only happen when the streams break the slot rule. The write wins and
  // the collision is reported.
  assign memory_enable = request_read | sum_valid;
  assign memory_address = sum_valid ? sum_row : request_row;

  mda_sram_1p_256x64 u_memory (
    .clk          (bank_clk),
    .enable       (memory_enable),
    .write_enable (sum_valid),
    .address      (memory_address),
    .write_data   (sum_value),
    .read_data    (memory_data)
  );

  // STATUS
  logic multiple_hits;

  assign multiple_hits = (hit & (hit - 4'd1)) != 4'd0;
  assign collision = multiple_hits | (request_read & sum_valid);
  assign active = request_read | pending_read | output_update;

endmodule
