// Reference broadcast from the reference lane's record-end port to every lane.
module mda_ref_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       ref_lane,
  input  logic [3:0]       ref_out_valid,
  input  logic [3:0][31:0] ref_out_data,
  output logic [3:0]       ref_in_valid,
  output logic [3:0][31:0] ref_in_data
);

  // Capture and select data load only with a valid value, so their gates stay closed between record ends.

  // CAPTURE REGISTERS
  logic [3:0]       capture_valid;
  logic [3:0][31:0] capture_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic        capture_clk;
    logic [31:0] data;

    mda_clock_gate u_gate (
      .clk       (clk),
      .enable    (ref_out_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 32'd0;
      end else begin
        data <= ref_out_data[lane];
      end
    end

    assign capture_data[lane] = data;
  end

  // SELECT REGISTER
  logic        select_valid;
  logic [31:0] select_data;
  logic        select_clk;

  mda_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (capture_valid[ref_lane]),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_data <= 32'd0;
    end else begin
      select_data <= capture_data[ref_lane];
    end
  end

  // DISTRIBUTION REGISTERS
  // Each lane's valid flag runs on its own gated clock, which keeps the four equal registers apart in
  // synthesis so that each one can be placed beside its lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_distribution
    logic        distribution_clk;
    logic        valid;
    logic [31:0] data;

    mda_clock_gate u_gate (
      .clk       (clk),
      .enable    (select_valid | valid),
      .scan_en   (scan_en),
      .gated_clk (distribution_clk)
    );

    always_ff @(posedge distribution_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        data <= 32'd0;
      end else begin
        valid <= select_valid;
        data <= select_data;
      end
    end

    assign ref_in_valid[lane] = valid;
    assign ref_in_data[lane] = data;
  end

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
      select_valid <= 1'b0;
    end else begin
      capture_valid <= ref_out_valid;
      select_valid <= capture_valid[ref_lane];
    end
  end

endmodule
