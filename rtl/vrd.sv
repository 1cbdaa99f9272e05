// Veery-VRD top level

module vrd
  import vrd_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic [31:0] s_axis_sym_tdata,
  input  logic        s_axis_sym_tvalid,
  output logic        s_axis_sym_tready,
  input  logic        s_axis_sym_tlast,

  output logic [63:0] m_axis_dec_tdata,
  output logic [7:0]  m_axis_dec_tkeep,
  output logic        m_axis_dec_tvalid,
  input  logic        m_axis_dec_tready,
  output logic        m_axis_dec_tlast,
  output logic        m_axis_dec_tuser,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int E = NUM_ENGINES;

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n_sync;
  logic ctrl_rst_n_sync;
  logic core_rst;
  logic ctrl_rst;

  vrd_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  vrd_sync u_ctrl_rst_sync (
    .clk (ctrl_clk),
    .d   (ctrl_rst_n),
    .q   (ctrl_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ctrl_rst = ~ctrl_rst_n_sync;

  // Configuration from the register file
  logic       cfg_enable;
  logic [2:0] cfg_depth;
  logic [2:0] cfg_pass_limit;

  // BIST
  bist_cmd_t             bist_cmd;
  logic                  bist_active;
  logic [NUM_MACROS-1:0] bist_fail;

  // Input stage to store and pass controller
  logic                       sym_wr_valid;
  logic                       sym_wr_slot;
  logic [SYM_WORD_WIDTH-1:0]  sym_wr_word;
  logic [119:0]               sym_wr_data;
  logic                       frame_pending;
  logic                       frame_slot;
  logic [2:0]                 frame_depth;
  logic [2:0]                 frame_pass_limit;
  logic [15:0]                frame_seq;
  logic                       frame_start;
  logic                       slot_release;
  logic                       slot_release_id;
  logic                       input_idle;
  logic                       input_busy;
  logic [31:0]                frames_in;
  logic [31:0]                len_errors;
  logic                       len_error_toggle;

  // Engines
  logic                                    eng_start;
  logic [E-1:0][BIT_INDEX_WIDTH-1:0]       eng_seg_start;
  logic [E-1:0][BIT_INDEX_WIDTH-1:0]       eng_seg_end;
  logic [BIT_INDEX_WIDTH-1:0]              eng_frame_bits;
  logic                                    eng_use_mask;
  logic [E-1:0]                            eng_busy;
  logic [E-1:0]                            eng_done;
  logic                                    rd_slot;
  logic [E-1:0]                            eng_sym_req;
  logic [E-1:0][SYM_WORD_WIDTH-1:0]        eng_sym_word;
  logic [E-1:0]                            eng_sym_gnt;
  logic [E-1:0]                            eng_sym_valid;
  logic [119:0]                            sym_rd_data;
  logic [E-1:0]                            eng_mask_req;
  logic [E-1:0][MASK_WORD_WIDTH-1:0]       eng_mask_addr;
  logic [E-1:0]                            eng_mask_gnt;
  logic [E-1:0]                            eng_mask_valid;
  logic [127:0]                            mask_rd_data;
  logic [E-1:0]                            eng_dec_req;
  logic [E-1:0][DEC_WORD_WIDTH-1:0]        eng_dec_addr;
  logic [E-1:0][127:0]                     eng_dec_data;
  logic [E-1:0]                            eng_dec_gnt;

  // Decoded-bit store clients
  logic                       dec_half;
  logic [127:0]               dec_rd_data;
  logic                       rs_mem_req;
  logic                       rs_mem_write;
  logic [DEC_WORD_WIDTH-1:0]  rs_mem_addr;
  logic [127:0]               rs_mem_wdata;
  logic                       rs_mem_gnt;
  logic                       rs_mem_valid;
  logic                       pb_mem_req;
  logic [DEC_WORD_WIDTH-1:0]  pb_mem_addr;
  logic                       pb_mem_gnt;
  logic                       pb_mem_valid;
  logic                       out_mem_req;
  logic [7:0]                 out_mem_addr;
  logic                       out_mem_gnt;
  logic                       out_mem_valid;

  // RS decoder
  logic        rs_start;
  logic [2:0]  rs_depth;
  logic [4:0]  rs_decode_mask;
  logic        rs_busy;
  logic        rs_done;
  logic [4:0]  rs_cw_ok;
  logic [24:0] rs_cw_errors;

  // Pin builder
  logic                        pb_start;
  logic [2:0]                  pb_depth;
  logic [4:0]                  pb_cw_ok;
  logic                        pb_busy;
  logic                        pb_done;
  logic                        pb_mask_valid;
  logic [MASK_WORD_WIDTH-1:0]  pb_mask_addr;
  logic [127:0]                pb_mask_data;

  // Output queue
  logic        out_frame_valid;
  logic        out_frame_half;
  logic [2:0]  out_frame_depth;
  logic [63:0] out_frame_status;
  logic        out_frame_take;
  logic        out_frame_done;
  logic        output_idle;
  logic        output_busy;
  logic [31:0] frames_out;
  logic [31:0] frames_failed;
  logic [63:0] last_status;
  logic        frame_done_toggle;
  logic        frame_failed_toggle;

  // Pass controller status
  logic        pass_idle;
  logic        decoding;

  // BIST handshake across TCK
  logic       tap_bist_req;
  logic       core_bist_req;
  logic       core_bist_ack;
  logic       tap_bist_ack;
  logic       bist_accepted;
  logic       bist_done;
  logic [BIST_PASS_BITS-1:0] bist_pass;
  logic       core_idle;

  assign core_idle = input_idle & pass_idle & output_idle;

  // Input stage
  vrd_sym_in u_sym_in (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_sym_tdata),
    .s_axis_tvalid     (s_axis_sym_tvalid),
    .s_axis_tready     (s_axis_sym_tready),
    .s_axis_tlast      (s_axis_sym_tlast),
    .cfg_enable        (cfg_enable),
    .cfg_depth         (cfg_depth),
    .cfg_pass_limit    (cfg_pass_limit),
    .bist_active       (bist_active),
    .wr_valid          (sym_wr_valid),
    .wr_slot           (sym_wr_slot),
    .wr_word           (sym_wr_word),
    .wr_data           (sym_wr_data),
    .frame_pending     (frame_pending),
    .frame_slot        (frame_slot),
    .frame_depth       (frame_depth),
    .frame_pass_limit  (frame_pass_limit),
    .frame_seq         (frame_seq),
    .frame_start       (frame_start),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .idle              (input_idle),
    .busy              (input_busy),
    .frames_in         (frames_in),
    .len_errors        (len_errors),
    .len_error_toggle  (len_error_toggle)
  );

  // Soft-symbol store
  vrd_sym_store u_sym_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[3:0]),
    .wr_valid   (sym_wr_valid),
    .wr_slot    (sym_wr_slot),
    .wr_word    (sym_wr_word),
    .wr_data    (sym_wr_data),
    .rd_slot    (rd_slot),
    .rd_req     (eng_sym_req),
    .rd_word    (eng_sym_word),
    .rd_gnt     (eng_sym_gnt),
    .rd_valid   (eng_sym_valid),
    .rd_data    (sym_rd_data)
  );

  // Viterbi engines
  for (genvar e = 0; e < E; e++) begin : g_engine
    vrd_engine u_engine (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .bist_cmd    (bist_cmd),
      .bist_fail   (bist_fail[6+e]),
      .start       (eng_start),
      .seg_start   (eng_seg_start[e]),
      .seg_end     (eng_seg_end[e]),
      .frame_bits  (eng_frame_bits),
      .seg_first   (e == 0),
      .seg_last    (e == E - 1),
      .use_mask    (eng_use_mask),
      .busy        (eng_busy[e]),
      .done        (eng_done[e]),
      .sym_req     (eng_sym_req[e]),
      .sym_word    (eng_sym_word[e]),
      .sym_gnt     (eng_sym_gnt[e]),
      .sym_valid   (eng_sym_valid[e]),
      .sym_data    (sym_rd_data),
      .mask_req    (eng_mask_req[e]),
      .mask_addr   (eng_mask_addr[e]),
      .mask_gnt    (eng_mask_gnt[e]),
      .mask_valid  (eng_mask_valid[e]),
      .mask_data   (mask_rd_data),
      .dec_req     (eng_dec_req[e]),
      .dec_addr    (eng_dec_addr[e]),
      .dec_data    (eng_dec_data[e]),
      .dec_gnt     (eng_dec_gnt[e])
    );
  end

  // Mask store
  vrd_mask_store u_mask_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[5]),
    .wr_valid   (pb_mask_valid),
    .wr_addr    (pb_mask_addr),
    .wr_data    (pb_mask_data),
    .rd_req     (eng_mask_req),
    .rd_addr    (eng_mask_addr),
    .rd_gnt     (eng_mask_gnt),
    .rd_valid   (eng_mask_valid),
    .rd_data    (mask_rd_data)
  );

  // Decoded-bit store
  vrd_dec_store u_dec_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[4]),
    .dec_half   (dec_half),
    .eng_req    (eng_dec_req),
    .eng_addr   (eng_dec_addr),
    .eng_data   (eng_dec_data),
    .eng_gnt    (eng_dec_gnt),
    .rs_req     (rs_mem_req),
    .rs_write   (rs_mem_write),
    .rs_addr    (rs_mem_addr),
    .rs_wdata   (rs_mem_wdata),
    .rs_gnt     (rs_mem_gnt),
    .rs_valid   (rs_mem_valid),
    .pb_req     (pb_mem_req),
    .pb_addr    (pb_mem_addr),
    .pb_gnt     (pb_mem_gnt),
    .pb_valid   (pb_mem_valid),
    .out_req    (out_mem_req),
    .out_addr   (out_mem_addr),
    .out_gnt    (out_mem_gnt),
    .out_valid  (out_mem_valid),
    .rd_data    (dec_rd_data)
  );

  // RS decoder
  vrd_rs_ctrl u_rs (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (rs_start),
    .depth        (rs_depth),
    .decode_mask  (rs_decode_mask),
    .busy         (rs_busy),
    .done         (rs_done),
    .cw_ok        (rs_cw_ok),
    .cw_errors    (rs_cw_errors),
    .mem_req      (rs_mem_req),
    .mem_write    (rs_mem_write),
    .mem_addr     (rs_mem_addr),
    .mem_wdata    (rs_mem_wdata),
    .mem_gnt      (rs_mem_gnt),
    .mem_valid    (rs_mem_valid),
    .mem_rdata    (dec_rd_data)
  );

  // Pin builder
  vrd_pin_builder u_pin_builder (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (pb_start),
    .depth       (pb_depth),
    .cw_ok       (pb_cw_ok),
    .busy        (pb_busy),
    .done        (pb_done),
    .mem_req     (pb_mem_req),
    .mem_addr    (pb_mem_addr),
    .mem_gnt     (pb_mem_gnt),
    .mem_valid   (pb_mem_valid),
    .mem_rdata   (dec_rd_data),
    .mask_valid  (pb_mask_valid),
    .mask_addr   (pb_mask_addr),
    .mask_data   (pb_mask_data)
  );

  // Pass controller
  vrd_pass_ctrl u_pass_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .frame_pending     (frame_pending),
    .frame_slot        (frame_slot),
    .frame_depth       (frame_depth),
    .frame_pass_limit  (frame_pass_limit),
    .frame_seq         (frame_seq),
    .frame_start       (frame_start),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .eng_start         (eng_start),
    .eng_seg_start     (eng_seg_start),
    .eng_seg_end       (eng_seg_end),
    .eng_frame_bits    (eng_frame_bits),
    .eng_use_mask      (eng_use_mask),
    .eng_done          (eng_done),
    .rd_slot           (rd_slot),
    .dec_half          (dec_half),
    .rs_start          (rs_start),
    .rs_depth          (rs_depth),
    .rs_decode_mask    (rs_decode_mask),
    .rs_done           (rs_done),
    .rs_cw_ok          (rs_cw_ok),
    .rs_cw_errors      (rs_cw_errors),
    .pb_start          (pb_start),
    .pb_depth          (pb_depth),
    .pb_cw_ok          (pb_cw_ok),
    .pb_done           (pb_done),
    .out_frame_valid   (out_frame_valid),
    .out_frame_half    (out_frame_half),
    .out_frame_depth   (out_frame_depth),
    .out_frame_status  (out_frame_status),
    .out_frame_take    (out_frame_take),
    .out_frame_done    (out_frame_done),
    .idle              (pass_idle),
    .decoding          (decoding)
  );

  // Output stage
  vrd_out u_out (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .frame_valid          (out_frame_valid),
    .frame_half           (out_frame_half),
    .frame_depth          (out_frame_depth),
    .frame_status         (out_frame_status),
    .frame_take           (out_frame_take),
    .frame_done           (out_frame_done),
    .mem_req              (out_mem_req),
    .mem_addr             (out_mem_addr),
    .mem_gnt              (out_mem_gnt),
    .mem_valid            (out_mem_valid),
    .mem_rdata            (dec_rd_data),
    .m_axis_tdata         (m_axis_dec_tdata),
    .m_axis_tkeep         (m_axis_dec_tkeep),
    .m_axis_tvalid        (m_axis_dec_tvalid),
    .m_axis_tready        (m_axis_dec_tready),
    .m_axis_tlast         (m_axis_dec_tlast),
    .m_axis_tuser         (m_axis_dec_tuser),
    .idle                 (output_idle),
    .busy                 (output_busy),
    .frames_out           (frames_out),
    .frames_failed        (frames_failed),
    .last_status          (last_status),
    .frame_done_toggle    (frame_done_toggle),
    .frame_failed_toggle  (frame_failed_toggle)
  );

  // Register file
  vrd_regs u_regs (
    .clk                  (ctrl_clk),
    .rst                  (ctrl_rst),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (irq),
    .cfg_enable           (cfg_enable),
    .cfg_depth            (cfg_depth),
    .cfg_pass_limit       (cfg_pass_limit),
    .input_busy           (input_busy),
    .decoding             (decoding),
    .output_busy          (output_busy),
    .bist_active          (bist_active),
    .frames_in            (frames_in),
    .frames_out           (frames_out),
    .frames_failed        (frames_failed),
    .len_errors           (len_errors),
    .last_status          (last_status),
    .frame_done_toggle    (frame_done_toggle),
    .frame_failed_toggle  (frame_failed_toggle),
    .len_error_toggle     (len_error_toggle),
    .core_rst             (core_rst)
  );

  // Test access port
  vrd_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_req       (tap_bist_req),
    .bist_ack       (tap_bist_ack),
    .bist_accepted  (bist_accepted),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  vrd_sync u_bist_req_sync (
    .clk (core_clk),
    .d   (tap_bist_req),
    .q   (core_bist_req)
  );

  vrd_sync u_bist_ack_sync (
    .clk (tck),
    .d   (core_bist_ack),
    .q   (tap_bist_ack)
  );

  // Memory BIST sequencer
  vrd_mbist_ctrl u_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .req          (core_bist_req),
    .core_idle    (core_idle),
    .bist_active  (bist_active),
    .cmd          (bist_cmd),
    .fail         (bist_fail),
    .ack          (core_bist_ack),
    .accepted     (bist_accepted),
    .done         (bist_done),
    .pass         (bist_pass)
  );

endmodule
