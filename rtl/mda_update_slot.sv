// Update slot: aligns each update's bin parity with ctl_parity at the port.
module mda_update_slot (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        ctl_parity,

  input  logic        product_valid,
  input  logic [8:0]  product_bin,
  input  logic        product_first,
  input  logic        product_last,
  input  logic [47:0] cross_product,

  output logic        upd_valid,
  output logic        upd_first,
  output logic [8:0]  upd_bin,
  output logic [47:0] upd_data,
  output logic        readout_done
);

  // PARITY INPUT REGISTER
  // ctl_parity toggles every cycle, so the value captured one cycle ago is the one the port will
  // see when the update register loads at the next edge.
  logic slot_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_parity <= 1'b0;
    end else begin
      slot_parity <= ctl_parity;
    end
  end

  // HOLDING REGISTER
  logic        held;
  logic [8:0]  held_bin;
  logic        held_first;
  logic        held_last;
  logic [47:0] held_data;
  logic        pass;
  logic        store;
  logic        emit_last;

  assign pass = !held && product_valid && product_bin[0] == slot_parity;
  assign store = product_valid && !pass;
  assign emit_last = held ? held_last : pass && product_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= store;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bin <= '0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_data <= '0;
    end else if (store) begin
      held_bin <= product_bin;
      held_first <= product_first;
      held_last <= product_last;
      held_data <= cross_product;
    end
  end

  // PORT REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= held || pass;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_first <= 1'b0;
      upd_bin <= '0;
      upd_data <= '0;
    end else if (held) begin
      upd_first <= held_first;
      upd_bin <= held_bin;
      upd_data <= held_data;
    end else if (pass) begin
      upd_first <= product_first;
      upd_bin <= product_bin;
      upd_data <= cross_product;
    end
  end

  assign readout_done = emit_last;

endmodule
