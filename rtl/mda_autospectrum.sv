// Autospectrum: per-bin sum of the auto products and its read port.
module mda_autospectrum (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        lane_idle,

  // read of the pipeline, straight from the reference delay register
  input  logic        own_valid,
  input  logic [8:0]  own_bin,

  input  logic        product_valid,
  input  logic [8:0]  product_bin,
  input  logic        product_first,
  input  logic [23:0] auto_power,

  input  logic        asp_rd_en,
  input  logic [8:0]  asp_rd_addr,
  output logic [31:0] asp_rd_data,
  output logic        asp_active
);

  // READ REQUEST INPUT REGISTER
  logic       request;
  logic [8:0] request_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= asp_rd_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_bin <= '0;
    end else if (asp_rd_en) begin
      request_bin <= asp_rd_addr;
    end
  end

  // MEMORY
  logic        serve;
  logic        read_enable;
  logic [8:0]  read_bin;
  logic [31:0] read_data;
  logic        write_enable;
  logic [8:0]  write_bin;
  logic [31:0] write_word;

  assign serve = request && lane_idle;
  assign read_enable = own_valid || serve;
  assign read_bin = serve ? request_bin : own_bin;

  mda_sram_2p_512x32 u_sum (
    .clk           (gated_clk),
    .read_enable   (read_enable),
    .read_address  (read_bin),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_bin),
    .write_data    (write_word)
  );

  // Memory outputs arrive late in the cycle and go straight into this register.
  logic [31:0] read_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  // LOAD OR ADD
  logic [31:0] auto_word;
  logic [31:0] sum;

  assign auto_word = {8'd0, auto_power};
  assign sum = product_first ? auto_word : read_word + auto_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bin <= '0;
      write_word <= '0;
    end else begin
      write_enable <= product_valid;
      write_bin <= product_bin;
      write_word <= sum;
    end
  end

  // READ PORT
  logic fetch;
  logic fetched;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      fetched <= 1'b0;
    end else begin
      fetch <= serve;
      fetched <= fetch;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      asp_rd_data <= '0;
    end else if (fetched) begin
      asp_rd_data <= read_word;
    end
  end

  assign asp_active = serve || fetch || fetched;

endmodule
