// AXI4-Lite register file

module vrd_regs (
  input  logic        clk,
  input  logic        rst,

  // Byte offsets and bits above the widest field are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        cfg_enable,
  output logic [2:0]  cfg_depth,
  output logic [2:0]  cfg_pass_limit,

  input  logic        input_busy,
  input  logic        decoding,
  input  logic        output_busy,
  input  logic        bist_active,
  input  logic [31:0] frames_in,
  input  logic [31:0] frames_out,
  input  logic [31:0] frames_failed,
  input  logic [31:0] len_errors,
  input  logic [63:0] last_status,
  input  logic        frame_done_toggle,
  input  logic        frame_failed_toggle,
  input  logic        len_error_toggle,
  input  logic        core_rst
);

  // Word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDR_FRAMES_IN = 6'h05;
  localparam logic [5:0] ADDR_FRAMES_OUT = 6'h06;
  localparam logic [5:0] ADDR_FRAMES_FAILED = 6'h07;
  localparam logic [5:0] ADDR_LEN_ERRORS = 6'h08;
  localparam logic [5:0] ADDR_LAST_STATUS_LO = 6'h09;
  localparam logic [5:0] ADDR_LAST_STATUS_HI = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held;
  logic [5:0]  aw_word;
  logic        w_held;
  logic [6:0]  w_data;
  logic        w_strb;
  logic        ar_held;
  logic [5:0]  ar_word;
  logic        write_now;
  logic [6:0]  byte_mask;
  logic [31:0] ctrl_value;
  logic [6:0]  ctrl_merged;
  logic        ctrl_valid;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_event;
  logic        frame_done_seen;
  logic        frame_failed_seen;
  logic        len_error_seen;
  logic        len_errors_bit_seen;
  logic [31:0] read_value;
  logic        read_mapped;

  // Accept one address and one data beat, in either order
  assign s_axil_awready = ~rst & ~aw_held & ~s_axil_bvalid;
  assign s_axil_wready = ~rst & ~w_held & ~s_axil_bvalid;
  assign s_axil_arready = ~rst & ~ar_held & ~s_axil_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      aw_word <= '0;
    end else if (s_axil_awvalid & s_axil_awready) begin
      aw_held <= 1'b1;
      aw_word <= s_axil_awaddr[7:2];
    end else if (write_now) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= 1'b0;
    end else if (s_axil_wvalid & s_axil_wready) begin
      w_held <= 1'b1;
      w_data <= s_axil_wdata[6:0];
      w_strb <= s_axil_wstrb[0];
    end else if (write_now) begin
      w_held <= 1'b0;
    end
  end

  assign write_now = aw_held & w_held;

  // Merge the strobed byte into the old value
  assign byte_mask = {7{w_strb}};
  assign ctrl_value = {25'd0, cfg_pass_limit, cfg_depth, cfg_enable};
  assign ctrl_merged = (ctrl_value[6:0] & ~byte_mask) | (w_data & byte_mask);
  assign ctrl_valid = (ctrl_merged[3:1] >= 3'd1) & (ctrl_merged[3:1] <= 3'd5) & (ctrl_merged[6:4] >= 3'd1) & (ctrl_merged[6:4] <= 3'd4);

  // Write CTRL and IRQ_ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_depth <= 3'd5;
      cfg_pass_limit <= 3'd4;
      irq_enable <= '0;
    end else if (write_now) begin
      if ((aw_word == ADDR_CTRL) & ctrl_valid) begin
        cfg_enable <= ctrl_merged[0];
        cfg_depth <= ctrl_merged[3:1];
        cfg_pass_limit <= ctrl_merged[6:4];
      end
      if (aw_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= (irq_enable & ~byte_mask[2:0]) | (w_data[2:0] & byte_mask[2:0]);
      end
    end
  end

  // Answer the write
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_now) begin
      s_axil_bvalid <= 1'b1;
      case (aw_word)
        ADDR_CTRL:       s_axil_bresp <= ctrl_valid ? RESP_OKAY : RESP_SLVERR;
        ADDR_IRQ_STATUS: s_axil_bresp <= RESP_OKAY;
        ADDR_IRQ_ENABLE: s_axil_bresp <= RESP_OKAY;
        default:         s_axil_bresp <= RESP_SLVERR;
      endcase
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // Detect core events as toggle changes
  always_ff @(posedge clk) begin
    frame_done_seen <= frame_done_toggle;
    frame_failed_seen <= frame_failed_toggle;
    len_error_seen <= len_error_toggle;
    len_errors_bit_seen <= len_errors[1];
  end

  // Two length errors in one ctrl cycle leave the toggle as it was, so bit 1 of the count catches them.
  // A core reset returns the toggles and counts to zero, which is no event.
  // The output stage flips both toggles together for a failed frame, which raises FRAME_FAILED alone.
  assign irq_event[0] = (frame_done_toggle ^ frame_done_seen) & ~(frame_failed_toggle ^ frame_failed_seen) & ~core_rst;
  assign irq_event[1] = (frame_failed_toggle ^ frame_failed_seen) & ~core_rst;
  assign irq_event[2] = ((len_error_toggle ^ len_error_seen) | (len_errors[1] ^ len_errors_bit_seen)) & ~core_rst;

  // Clear on a written one, but keep an event of the same cycle
  assign irq_clear = (write_now & (aw_word == ADDR_IRQ_STATUS)) ? (w_data[2:0] & byte_mask[2:0]) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read one register
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held <= 1'b0;
      ar_word <= '0;
    end else if (s_axil_arvalid & s_axil_arready) begin
      ar_held <= 1'b1;
      ar_word <= s_axil_araddr[7:2];
    end else begin
      ar_held <= 1'b0;
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    case (ar_word)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = ctrl_value;
      ADDR_STATUS:         read_value = {28'd0, bist_active, output_busy, decoding, input_busy};
      ADDR_IRQ_STATUS:     read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:     read_value = {29'd0, irq_enable};
      ADDR_FRAMES_IN:      read_value = frames_in;
      ADDR_FRAMES_OUT:     read_value = frames_out;
      ADDR_FRAMES_FAILED:  read_value = frames_failed;
      ADDR_LEN_ERRORS:     read_value = len_errors;
      ADDR_LAST_STATUS_LO: read_value = last_status[31:0];
      ADDR_LAST_STATUS_HI: read_value = last_status[63:32];
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
