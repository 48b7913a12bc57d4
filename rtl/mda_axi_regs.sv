// AXI4-Lite register port, settings registers and the register end of the core handshake.
module mda_axi_regs
  import mda_ctrl_pkg::*;
(
  input  logic              axi_clk,
  input  logic              port_rst_n,        // register-domain reset, falls with the pin: holds the readies and valids low
  input  logic              register_ready,    // register-domain reset level, asserted and released on axi_clk
  input  logic              core_ready,        // core and every lane out of reset, a clk register

  // AXI4-Lite slave
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:2]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:2]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // settings
  output logic [9:0]        set_bins,
  output logic [8:0]        set_periods,
  output logic [8:0]        set_records,
  output logic [3:0]        set_shift,
  output logic [1:0]        set_ref_lane,
  output logic [3:0][15:0]  set_phase,
  output logic [3:0][15:0]  set_slope,
  output logic [31:0]       set_floor,
  output logic [8:0]        set_band_first,
  output logic [8:0]        set_band_last,
  output logic [3:0][8:0]   set_notch_first,
  output logic [3:0][8:0]   set_notch_last,
  output logic [3:0]        set_notch_enable,
  output logic [2:0]        irq_enable,

  // core handshake
  output logic              req_toggle,
  output logic [2:0]        req_kind,
  output logic [1:0]        req_lane,
  output logic [8:0]        req_bin,
  output logic              req_half,
  output logic [2:0]        req_mask,
  input  logic              ack_toggle,
  input  logic              ack_error,
  input  logic [31:0]       ack_data,

  // core registers, read directly
  input  logic [31:0]       status,
  input  logic [2:0]        irq_status,
  input  logic [3:0][47:0]  res_sum,
  input  logic [3:0][47:0]  coh_sum,
  input  logic [3:0][47:0]  notch_sum,
  input  logic [3:0][47:0]  inband_sum,
  input  logic [3:0][9:0]   floor_count,
  input  logic [3:0][9:0]   clamp_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_4131;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT_WRITE,
    PORT_WAIT_READ,
    PORT_WRITE_RESPONSE,
    PORT_READ_RESPONSE
  } port_state_t;

  port_state_t state;

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:2] ar_addr;

  logic        handshake_ok;
  logic        port_open;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        write_go;
  logic        read_go;
  logic        b_valid;
  logic        r_valid;

  // ACCEPT
  // Only one transfer is handled at a time, and a write that has arrived in part holds back reads.
  // Every register of the port takes register_ready, which is asserted and released on axi_clk, so
  // that axi_rst_n never changes a register's data or enable between two edges. port_rst_n, which
  // falls with the pin, only holds the ready and valid outputs low and reaches no register.
  assign port_open = register_ready && (state == PORT_IDLE);
  assign aw_open = port_open && !aw_full;
  assign w_open = port_open && !w_full;
  assign ar_open = port_open && !ar_full;
  assign s_axi_awready = port_rst_n && aw_open;
  assign s_axi_wready = port_rst_n && w_open;
  assign s_axi_arready = port_rst_n && ar_open;
  assign s_axi_bvalid = port_rst_n && b_valid;
  assign s_axi_rvalid = port_rst_n && r_valid;

  assign write_go = (state == PORT_IDLE) && aw_full && w_full;
  assign read_go = (state == PORT_IDLE) && !aw_full && !w_full && ar_full;

  always_ff @(posedge axi_clk) begin
    if (!register_ready) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && aw_open) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (s_axi_wvalid && w_open) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
      if (s_axi_arvalid && ar_open) begin
        ar_full <= 1'b1;
      end else if (read_go) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && aw_open) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && w_open) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && ar_open) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // WRITE DECODE
  logic [31:0] write_mask;
  logic [2:0]  command_bits;
  logic        write_command;
  logic        write_irq_status;
  logic        command_single;

  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign command_bits = w_data[2:0] & {3{w_strb[0]}};
  assign command_single = (command_bits == 3'b001) || (command_bits == 3'b010) || (command_bits == 3'b100);

  always_comb begin
    write_command = 1'b0;
    write_irq_status = 1'b0;
    case (aw_addr)
      14'h0001: write_command = 1'b1;
      14'h0003: write_irq_status = 1'b1;
      default: ;
    endcase
  end

  // SETTINGS REGISTERS
  // One decoder serves writes and reads, which never execute in the same cycle.
  logic [15:2] settings_address;
  logic        settings_hit;
  logic [31:0] settings_image;
  logic [31:0] settings_merged;
  logic        settings_write;

  assign settings_address = aw_full ? aw_addr : ar_addr;

  always_comb begin
    settings_hit = 1'b1;
    settings_image = 32'd0;
    case (settings_address)
      14'h0004: settings_image[2:0] = irq_enable;
      14'h0008: settings_image[9:0] = set_bins;
      14'h0009: settings_image[8:0] = set_periods;
      14'h000A: settings_image[8:0] = set_records;
      14'h000B: settings_image[3:0] = set_shift;
      14'h000C: settings_image[1:0] = set_ref_lane;
      14'h0018: settings_image = set_floor;
      14'h0019: settings_image = {7'd0, set_band_last, 7'd0, set_band_first};
      14'h0010, 14'h0012, 14'h0014, 14'h0016: settings_image[15:0] = set_phase[settings_address[4:3]];
      14'h0011, 14'h0013, 14'h0015, 14'h0017: settings_image[15:0] = set_slope[settings_address[4:3]];
      14'h001C, 14'h001D, 14'h001E, 14'h001F: begin
        settings_image = {set_notch_enable[settings_address[3:2]], 6'd0, set_notch_last[settings_address[3:2]], 7'd0,
                          set_notch_first[settings_address[3:2]]};
      end
      default: settings_hit = 1'b0;
    endcase
  end

  assign settings_write = write_go && settings_hit;
  assign settings_merged = (settings_image & ~write_mask) | (w_data & write_mask);

  // Reset and released on axi_clk, because the core samples these registers directly.
  always_ff @(posedge axi_clk) begin
    if (!register_ready) begin
      set_bins <= 10'd512;
      set_periods <= 9'd1;
      set_records <= 9'd1;
      set_shift <= 4'd0;
      set_ref_lane <= 2'd0;
      set_phase <= '0;
      set_slope <= '0;
      set_floor <= 32'd0;
      set_band_first <= 9'd0;
      set_band_last <= 9'd511;
      set_notch_first <= '0;
      set_notch_last <= '0;
      set_notch_enable <= 4'd0;
      irq_enable <= 3'd0;
    end else if (settings_write) begin
      case (aw_addr)
        14'h0004: irq_enable <= settings_merged[2:0];
        14'h0008: set_bins <= settings_merged[9:0];
        14'h0009: set_periods <= settings_merged[8:0];
        14'h000A: set_records <= settings_merged[8:0];
        14'h000B: set_shift <= settings_merged[3:0];
        14'h000C: set_ref_lane <= settings_merged[1:0];
        14'h0018: set_floor <= settings_merged;
        14'h0019: begin
          set_band_first <= settings_merged[8:0];
          set_band_last <= settings_merged[24:16];
        end
        14'h0010, 14'h0012, 14'h0014, 14'h0016: set_phase[aw_addr[4:3]] <= settings_merged[15:0];
        14'h0011, 14'h0013, 14'h0015, 14'h0017: set_slope[aw_addr[4:3]] <= settings_merged[15:0];
        default: begin
          set_notch_first[aw_addr[3:2]] <= settings_merged[8:0];
          set_notch_last[aw_addr[3:2]] <= settings_merged[24:16];
          set_notch_enable[aw_addr[3:2]] <= settings_merged[31];
        end
      endcase
    end
  end

  // READ DECODE
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_asp_window;
  logic        read_bank_window;
  logic        read_result;
  logic [47:0] result_sum;

  assign read_asp_window = (ar_addr[15:13] == 3'b010);
  assign read_bank_window = (ar_addr[15:14] == 2'b10);
  assign read_result = (ar_addr[15:8] == 8'h01) && ((ar_addr[5] == 1'b0) || (ar_addr[4:3] == 2'd0));

  always_comb begin
    case (ar_addr[4:3])
      2'd0: result_sum = res_sum[ar_addr[7:6]];
      2'd1: result_sum = coh_sum[ar_addr[7:6]];
      2'd2: result_sum = notch_sum[ar_addr[7:6]];
      default: result_sum = inband_sum[ar_addr[7:6]];
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (ar_addr)
      14'h0000: read_value = BLOCK_ID;
      14'h0001: read_value = 32'd0;
      14'h0002: read_value = status;
      14'h0003: read_value[2:0] = irq_status;
      default: begin
        if (settings_hit) begin
          read_value = settings_image;
        end else if (read_result && !ar_addr[5]) begin
          read_value = ar_addr[2] ? {{16{result_sum[47]}}, result_sum[47:32]} : result_sum[31:0];
        end else if (read_result) begin
          read_value[9:0] = ar_addr[2] ? clamp_count[ar_addr[7:6]] : floor_count[ar_addr[7:6]];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // CORE REQUESTS
  logic       request_write;
  logic       request_read;
  logic [2:0] request_kind;

  assign handshake_ok = register_ready && core_ready;
  assign request_write = write_go && ((write_command && command_single) || write_irq_status);
  assign request_read = read_go && (read_asp_window || read_bank_window);

  always_comb begin
    request_kind = REQ_IRQ_CLEAR;
    if (write_command) begin
      if (command_bits[0]) begin
        request_kind = REQ_START;
      end else if (command_bits[1]) begin
        request_kind = REQ_RESULT;
      end else begin
        request_kind = REQ_ABORT;
      end
    end
    if (read_go) begin
      request_kind = read_asp_window ? REQ_READ_ASP : REQ_READ_BANK;
    end
  end

  // Reset on axi_clk while either domain is in reset, so that both ends restart equal.
  always_ff @(posedge axi_clk) begin
    if (!handshake_ok) begin
      req_toggle <= 1'b0;
      req_kind <= REQ_START;
      req_lane <= 2'd0;
      req_bin <= 9'd0;
      req_half <= 1'b0;
      req_mask <= 3'd0;
    end else if ((request_write || request_read) && core_ready) begin
      req_toggle <= !req_toggle;
      req_kind <= request_kind;
      req_lane <= read_asp_window ? ar_addr[12:11] : ar_addr[13:12];
      req_bin <= read_asp_window ? ar_addr[10:2] : ar_addr[11:3];
      req_half <= ar_addr[2];
      req_mask <= w_data[2:0] & {3{w_strb[0]}};
    end
  end

  // RESPONSES
  always_ff @(posedge axi_clk) begin
    if (!register_ready) begin
      state <= PORT_IDLE;
      b_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      r_valid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (write_go) begin
            if (request_write && core_ready) begin
              state <= PORT_WAIT_WRITE;
            end else begin
              state <= PORT_WRITE_RESPONSE;
              b_valid <= 1'b1;
              if (settings_write || (write_command && (command_bits == 3'd0))) begin
                s_axi_bresp <= RESP_OKAY;
              end else begin
                s_axi_bresp <= RESP_SLVERR;
              end
            end
          end else if (read_go) begin
            if (request_read && core_ready) begin
              state <= PORT_WAIT_READ;
            end else begin
              state <= PORT_READ_RESPONSE;
              r_valid <= 1'b1;
              if (read_mapped) begin
                s_axi_rresp <= RESP_OKAY;
                s_axi_rdata <= read_value;
              end else begin
                s_axi_rresp <= RESP_SLVERR;
                s_axi_rdata <= 32'd0;
              end
            end
          end
        end
        PORT_WAIT_WRITE: begin
          if (!core_ready) begin
            state <= PORT_WRITE_RESPONSE;
            b_valid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (ack_toggle == req_toggle) begin
            state <= PORT_WRITE_RESPONSE;
            b_valid <= 1'b1;
            s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
          end
        end
        PORT_WAIT_READ: begin
          if (!core_ready) begin
            state <= PORT_READ_RESPONSE;
            r_valid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= 32'd0;
          end else if (ack_toggle == req_toggle) begin
            state <= PORT_READ_RESPONSE;
            r_valid <= 1'b1;
            s_axi_rresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= ack_error ? 32'd0 : ack_data;
          end
        end
        PORT_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= PORT_IDLE;
            b_valid <= 1'b0;
          end
        end
        PORT_READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= PORT_IDLE;
            r_valid <= 1'b0;
          end
        end
        default: state <= PORT_IDLE;
      endcase
    end
  end

endmodule
