// Core end of the register handshake: commands, settings copy and window reads.
module mda_core_ctrl
  import mda_ctrl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,        // core and every lane out of reset, released on clk
  input  logic              register_ready,    // register-domain reset level, an axi_clk register

  // register handshake
  input  logic              req_toggle,
  input  logic [2:0]        req_kind,
  input  logic [1:0]        req_lane,
  input  logic [8:0]        req_bin,
  input  logic              req_half,
  input  logic [2:0]        req_mask,
  output logic              ack_toggle,
  output logic              ack_error,
  output logic [31:0]       ack_data,

  // settings in the register domain
  input  logic [9:0]        set_bins,
  input  logic [8:0]        set_periods,
  input  logic [8:0]        set_records,
  input  logic [3:0]        set_shift,
  input  logic [1:0]        set_ref_lane,
  input  logic [3:0][15:0]  set_phase,
  input  logic [3:0][15:0]  set_slope,
  input  logic [31:0]       set_floor,
  input  logic [8:0]        set_band_first,
  input  logic [8:0]        set_band_last,
  input  logic [3:0][8:0]   set_notch_first,
  input  logic [3:0][8:0]   set_notch_last,
  input  logic [3:0]        set_notch_enable,

  // core copy of the settings
  output logic [9:0]        cfg_bins,
  output logic [7:0]        cfg_periods,       // P-1
  output logic [7:0]        cfg_records,       // R-1
  output logic [3:0]        cfg_shift,
  output logic [1:0]        cfg_ref_lane,
  output logic [3:0][15:0]  cfg_phase,
  output logic [3:0][15:0]  cfg_slope,
  output logic [31:0]       cfg_floor,
  output logic [8:0]        cfg_band_first,
  output logic [8:0]        cfg_band_last,
  output logic [3:0][8:0]   cfg_notch_first,
  output logic [3:0][8:0]   cfg_notch_last,
  output logic [3:0]        cfg_notch_enable,

  // sequencer
  input  logic              measurement_idle,
  input  logic              result_running,
  input  logic              result_allowed,
  output logic              start_take,
  output logic              result_take,
  output logic              abort_take,
  output logic              irq_clear,
  output logic [2:0]        irq_clear_mask,

  // bank access port
  output logic              acc_req,
  output logic              acc_write,
  output logic [1:0]        acc_lane,
  output logic [8:0]        acc_bin,
  output logic [63:0]       acc_wdata,
  input  logic              acc_rvalid,
  input  logic [63:0]       acc_rdata,

  // result unit
  input  logic              result_acc_req,
  input  logic              result_acc_write,
  input  logic [1:0]        result_acc_lane,
  input  logic [8:0]        result_acc_bin,
  input  logic [63:0]       result_acc_wdata,
  output logic              result_acc_rvalid,
  output logic [63:0]       result_acc_rdata,
  input  logic              result_asp_req,
  input  logic [1:0]        result_asp_lane,
  input  logic [8:0]        result_asp_bin,
  output logic              result_asp_rvalid,
  output logic [31:0]       result_asp_rdata,

  // lane autospectrum ports
  output logic [3:0]        asp_rd_en,
  output logic [8:0]        asp_rd_addr,
  input  logic [3:0][31:0]  asp_rd_data
);

  // An autospectrum word is held from three edges after the lane samples the request.
  localparam logic [2:0] ASP_CAPTURE_COUNT = 3'd4;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_BANK,
    WINDOW_ASP
  } window_state_t;

  window_state_t state;

  logic        handshake_ok;
  logic        taken;
  logic        request;
  logic        window_allowed;
  logic        settings_legal;
  logic        window_take;
  logic        gate_enable;
  logic        gated_clk;

  logic        bank_request;
  logic        bank_half;
  logic [1:0]  bank_lane;
  logic [8:0]  bank_bin;

  logic        asp_busy;
  logic        asp_valid;
  logic [2:0]  asp_count;
  logic [1:0]  asp_lane;
  logic [31:0] asp_data;
  logic        asp_start;
  logic [1:0]  asp_start_lane;
  logic [8:0]  asp_start_bin;

  // REQUEST DECODE
  // New requests are blocked as soon as either domain enters reset, before the register end clears.
  assign handshake_ok = core_ready && register_ready;
  assign request = handshake_ok && (req_toggle != taken) && (state == WINDOW_IDLE);

  assign settings_legal = !set_bins[0] && (set_bins >= 10'd8) && (set_bins <= 10'd512)
                          && (set_periods != 9'd0) && (set_periods <= 9'd256)
                          && (set_records != 9'd0) && (set_records <= 9'd256);
  assign window_allowed = measurement_idle && !result_running;

  assign start_take = request && (req_kind == REQ_START) && measurement_idle && !result_running && settings_legal;
  assign result_take = request && (req_kind == REQ_RESULT) && result_allowed;
  assign abort_take = request && (req_kind == REQ_ABORT);
  assign irq_clear = request && (req_kind == REQ_IRQ_CLEAR);
  assign irq_clear_mask = req_mask;
  assign window_take = request && ((req_kind == REQ_READ_ASP) || (req_kind == REQ_READ_BANK)) && window_allowed;

  // SETTINGS COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bins <= 10'd512;
      cfg_periods <= 8'd0;
      cfg_records <= 8'd0;
      cfg_shift <= 4'd0;
      cfg_ref_lane <= 2'd0;
      cfg_phase <= '0;
      cfg_slope <= '0;
      cfg_floor <= 32'd0;
      cfg_band_first <= 9'd0;
      cfg_band_last <= 9'd511;
      cfg_notch_first <= '0;
      cfg_notch_last <= '0;
      cfg_notch_enable <= 4'd0;
    end else if (start_take) begin
      cfg_bins <= set_bins;
      cfg_periods <= 8'(set_periods - 9'd1);
      cfg_records <= 8'(set_records - 9'd1);
      cfg_shift <= set_shift;
      cfg_ref_lane <= set_ref_lane;
      cfg_phase <= set_phase;
      cfg_slope <= set_slope;
      cfg_floor <= set_floor;
      cfg_band_first <= set_band_first;
      cfg_band_last <= set_band_last;
      cfg_notch_first <= set_notch_first;
      cfg_notch_last <= set_notch_last;
      cfg_notch_enable <= set_notch_enable;
    end
  end

  // CLOCK GATE
  assign gate_enable = !handshake_ok || (req_toggle != taken) || (state != WINDOW_IDLE) || asp_busy || asp_valid
                       || (result_running && result_asp_req);

  mda_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // HANDSHAKE AND WINDOWS
  // The handshake end is reset on clk while either domain is in reset. A window read still in flight
  // then finishes with ack_toggle equal to taken, so it raises no acknowledge.
  always_ff @(posedge gated_clk) begin
    if (!handshake_ok) begin
      taken <= 1'b0;
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
      ack_data <= 32'd0;
    end else begin
      if (request) begin
        taken <= req_toggle;
        if (!window_take) begin
          ack_toggle <= req_toggle;
          ack_data <= 32'd0;
          case (req_kind)
            REQ_START: ack_error <= !start_take;
            REQ_RESULT: ack_error <= !result_take;
            REQ_ABORT, REQ_IRQ_CLEAR: ack_error <= 1'b0;
            default: ack_error <= 1'b1;
          endcase
        end
      end
      if ((state == WINDOW_BANK) && acc_rvalid) begin
        ack_toggle <= taken;
        ack_error <= 1'b0;
        ack_data <= bank_half ? acc_rdata[63:32] : acc_rdata[31:0];
      end
      if ((state == WINDOW_ASP) && asp_valid) begin
        ack_toggle <= taken;
        ack_error <= 1'b0;
        ack_data <= asp_data;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WINDOW_IDLE;
      bank_request <= 1'b0;
      bank_half <= 1'b0;
      bank_lane <= 2'd0;
      bank_bin <= 9'd0;
    end else begin
      bank_request <= 1'b0;
      case (state)
        WINDOW_IDLE: begin
          if (window_take) begin
            bank_lane <= req_lane;
            bank_bin <= req_bin;
            bank_half <= req_half;
            if (req_kind == REQ_READ_BANK) begin
              state <= WINDOW_BANK;
              bank_request <= 1'b1;
            end else begin
              state <= WINDOW_ASP;
            end
          end
        end
        WINDOW_BANK: begin
          if (acc_rvalid) begin
            state <= WINDOW_IDLE;
          end
        end
        WINDOW_ASP: begin
          if (asp_valid) begin
            state <= WINDOW_IDLE;
          end
        end
        default: state <= WINDOW_IDLE;
      endcase
    end
  end

  // AUTOSPECTRUM READ ENGINE
  // Serves the window and the result unit. It takes no request in the cycle after its data, so a
  // requester that holds its request until it sees the data is not served twice.
  always_comb begin
    if (result_running) begin
      asp_start = result_asp_req && !asp_busy && !asp_valid;
      asp_start_lane = result_asp_lane;
      asp_start_bin = result_asp_bin;
    end else begin
      asp_start = window_take && (req_kind == REQ_READ_ASP);
      asp_start_lane = req_lane;
      asp_start_bin = req_bin;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      asp_busy <= 1'b0;
      asp_valid <= 1'b0;
      asp_count <= 3'd0;
      asp_lane <= 2'd0;
      asp_rd_en <= 4'd0;
      asp_rd_addr <= 9'd0;
      asp_data <= 32'd0;
    end else begin
      asp_valid <= 1'b0;
      asp_rd_en <= 4'd0;
      if (asp_start) begin
        asp_busy <= 1'b1;
        asp_count <= 3'd0;
        asp_lane <= asp_start_lane;
        asp_rd_en[asp_start_lane] <= 1'b1;
        asp_rd_addr <= asp_start_bin;
      end else if (asp_busy) begin
        asp_count <= asp_count + 3'd1;
        if (asp_count == ASP_CAPTURE_COUNT) begin
          asp_busy <= 1'b0;
          asp_valid <= 1'b1;
          asp_data <= asp_rd_data[asp_lane];
        end
      end
    end
  end

  // BANK PORT ROUTING
  always_comb begin
    if (result_running) begin
      acc_req = result_acc_req;
      acc_write = result_acc_write;
      acc_lane = result_acc_lane;
      acc_bin = result_acc_bin;
      acc_wdata = result_acc_wdata;
    end else begin
      acc_req = bank_request;
      acc_write = 1'b0;
      acc_lane = bank_lane;
      acc_bin = bank_bin;
      acc_wdata = 64'd0;
    end
  end

  assign result_acc_rvalid = acc_rvalid && result_running;
  assign result_acc_rdata = acc_rdata;
  assign result_asp_rvalid = asp_valid && result_running;
  assign result_asp_rdata = asp_data;

endmodule
