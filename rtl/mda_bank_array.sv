// Crossbar and eight cross-spectrum banks, with the idle-time access port.
module mda_bank_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       upd_valid,
  input  logic [3:0]       upd_first,
  input  logic [3:0][8:0]  upd_bin,
  input  logic [3:0][47:0] upd_data,
  input  logic             check_enable,
  output logic             align_err,
  output logic             bank_err,
  output logic             busy,
  input  logic             acc_req,
  input  logic             acc_write,
  input  logic [1:0]       acc_lane,
  input  logic [8:0]       acc_bin,
  input  logic [63:0]      acc_wdata,
  output logic             acc_rvalid,
  output logic [63:0]      acc_rdata
);

  // TOP INPUT AND DELAY REGISTERS
  // The input register sits at the lane's edge. The lane's update data then waits three more edges
  // and meets its stored word at the bank's sum register.
  logic [3:0]       lane_valid;
  logic [3:0]       lane_first;
  logic [3:0][8:0]  lane_bin;
  logic [3:0][47:0] lane_delayed_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic        valid;
    logic [3:2]  delay_valid;
    logic        first;
    logic [8:0]  bin;
    logic [47:0] data;
    logic [47:0] data_request;
    logic [47:0] data_pending;
    logic [47:0] data_output;

    mda_clock_gate u_gate (
      .clk       (clk),
      .enable    (upd_valid[lane] | valid | (|delay_valid)),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        delay_valid <= 2'd0;
      end else begin
        valid <= upd_valid[lane];
        delay_valid <= {delay_valid[2], valid};
      end
    end

    always_ff @(posedge lane_clk) begin
      first <= upd_first[lane];
      bin <= upd_bin[lane];
      data <= upd_data[lane];
      data_request <= data;
      data_pending <= data_request;
      data_output <= data_pending;
    end

    assign lane_valid[lane] = valid;
    assign lane_first[lane] = first;
    assign lane_bin[lane] = bin;
    assign lane_delayed_data[lane] = data_output;
  end

  // ACCESS INPUT REGISTER
  logic        access_clk;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_bank;
  logic [7:0]  access_row;
  logic [63:0] access_wdata;
  logic [4:2]  stage_valid;
  logic [4:2]  stage_write;
  logic [2:0]  stage_bank [4:2];
  logic        access_enable;

  assign access_enable = acc_req | access_valid | (|stage_valid) | acc_rvalid;

  mda_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= acc_req;
    end
  end

  always_ff @(posedge access_clk) begin
    access_write <= acc_write;
    access_bank <= acc_bin[2:0] + {acc_lane, 1'b0};
    access_row <= {acc_lane, acc_bin[8:3]};
    access_wdata <= acc_wdata;
  end

  // BANK PAIRS
  logic [7:0]       bank_access;
  logic [7:0][63:0] bank_read_data;
  logic [3:0]       pair_collision;
  logic [3:0]       pair_active;

  for (genvar bank = 0; bank < 8; bank++) begin : g_access
    assign bank_access[bank] = access_valid && (access_bank == 3'(bank));
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    mda_bank_pair #(
      .PAIR (pair)
    ) u_pair (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .lane_valid        (lane_valid),
      .lane_first        (lane_first),
      .lane_bin          (lane_bin),
      .lane_delayed_data (lane_delayed_data),
      .access_valid      (bank_access[2 * pair + 1:2 * pair]),
      .access_write      (access_write),
      .access_row        (access_row),
      .access_wdata      (access_wdata),
      .read_data         (bank_read_data[2 * pair + 1:2 * pair]),
      .collision         (pair_collision[pair]),
      .active            (pair_active[pair])
    );
  end

  // ACCESS RESPONSE
  // Reads and writes both answer after the bank output register, so the latency is the same for either.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      acc_rvalid <= 1'b0;
      acc_rdata <= 64'd0;
    end else begin
      stage_valid <= {stage_valid[3:2], access_valid};
      acc_rvalid <= stage_valid[4];
      if (stage_valid[4] && !stage_write[4]) begin
        acc_rdata <= bank_read_data[stage_bank[4]];
      end
    end
  end

  always_ff @(posedge access_clk) begin
    stage_write <= {stage_write[3:2], access_write};
    stage_bank[2] <= access_bank;
    stage_bank[3] <= stage_bank[2];
    stage_bank[4] <= stage_bank[3];
  end

  // CHECKS AND STATUS
  logic lanes_partial;
  logic bins_differ;

  assign lanes_partial = (lane_valid != 4'd0) && (lane_valid != 4'hF);
  assign bins_differ = (lane_bin[0] != lane_bin[1]) || (lane_bin[0] != lane_bin[2]) || (lane_bin[0] != lane_bin[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_err <= 1'b0;
      bank_err <= 1'b0;
      busy <= 1'b0;
    end else begin
      align_err <= check_enable && (lanes_partial || ((lane_valid == 4'hF) && bins_differ));
      bank_err <= check_enable && (|pair_collision);
      busy <= (|upd_valid) | (|lane_valid) | (|pair_active);
    end
  end

endmodule
