// iringa-eac top: tile fetch, ray stepper, output merge, register port, TAP
// and test clocks around the four sampler partitions, placed west to east.
module eac_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  // Bits 77:68 feed the top's own chains, which the flow stitches in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [77:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [77:0]  scan_out,

  input  logic         m_axi_aresetn,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arid,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic [3:0]   m_axi_rid,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [119:0] pix_data,
  output logic [9:0]   pix_tag,

  input  logic [287:0] pt_in,
  output logic [287:0] pt_out,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Test access and clocks
  logic       test_mode;
  logic [3:0] part_clk;
  logic       top_clk;
  logic       top_reg_clk;
  logic       scan_enable;

  eac_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode)
  );

  eac_test_clocks u_test_clocks (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .tck         (tck),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .part_clk    (part_clk),
    .top_clk     (top_clk),
    .top_reg_clk (top_reg_clk),
    .scan_enable (scan_enable)
  );

  // Resets
  logic core_rst_n;
  logic axi_rst_n;
  logic reg_side_rst_n;

  eac_reset_sync u_core_reset (
    .clk         (top_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  eac_reset_sync u_axi_reset (
    .clk         (top_clk),
    .async_rst_n (m_axi_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_n)
  );

  eac_reset_sync u_reg_reset (
    .clk         (top_reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_side_rst_n)
  );

  // STATUS.CORE_RESET comes from a register, because the register side
  // synchronizes it.
  logic axi_in_reset;
  logic core_in_reset;

  always_ff @(posedge top_clk) begin
    core_in_reset <= !core_rst_n || axi_in_reset;
  end

  // Register port
  logic        core_start;
  logic        core_clear;
  logic [25:0] core_desc_base;
  logic [15:0] core_desc_count;
  logic        busy;
  logic        desc_error;
  logic        axi_error;
  logic        merge_error;
  logic [31:0] desc_done;
  logic [31:0] desc_rejected;
  logic [31:0] beats_out;
  logic [31:0] blocks_out;

  eac_regs u_regs (
    .reg_clk            (top_reg_clk),
    .reg_rst_n          (reg_side_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (top_clk),
    .core_rst_n         (core_rst_n),
    .core_in_reset      (core_in_reset),
    .scan_en            (scan_enable),
    .core_start         (core_start),
    .core_clear         (core_clear),
    .core_desc_base     (core_desc_base),
    .core_desc_count    (core_desc_count),
    .core_busy          (busy),
    .core_desc_error    (desc_error),
    .core_axi_error     (axi_error),
    .core_merge_error   (merge_error),
    .core_desc_done     (desc_done),
    .core_desc_rejected (desc_rejected),
    .core_beats_out     (beats_out),
    .core_blocks_out    (blocks_out)
  );

  // Tile fetch
  logic         list_start;
  logic         list_active;
  logic         block_valid;
  logic         block_load;
  logic         stepper_ready;
  logic         output_ready;
  logic [215:0] block_basis;
  logic [2:0]   block_last_column;
  logic [7:0]   block_last_word;
  logic [1:0]   block_seq;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;

  eac_tile_fetch u_tile_fetch (
    .clk               (top_clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_enable       (scan_enable),
    .start             (core_start),
    .clear             (core_clear),
    .desc_base         (core_desc_base),
    .desc_count        (core_desc_count),
    .busy              (busy),
    .list_start        (list_start),
    .list_active       (list_active),
    .desc_error        (desc_error),
    .axi_error         (axi_error),
    .desc_done         (desc_done),
    .desc_rejected     (desc_rejected),
    .axi_in_reset      (axi_in_reset),
    .block_valid       (block_valid),
    .block_ready       (stepper_ready && output_ready),
    .block_basis       (block_basis),
    .block_last_column (block_last_column),
    .block_last_word   (block_last_word),
    .block_seq         (block_seq),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready)
  );

  assign block_load = block_valid && stepper_ready && output_ready;

  // Ray stepper
  logic [3:0]       ray_valid;
  logic [3:0]       ray_ready;
  logic [3:0][63:0] ray_data;

  eac_ray_stepper u_ray_stepper (
    .clk               (top_clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .block_ready       (stepper_ready),
    .block_load        (block_load),
    .block_basis       (block_basis),
    .block_last_column (block_last_column),
    .block_last_word   (block_last_word),
    .block_seq         (block_seq),
    .ray_valid         (ray_valid),
    .ray_ready         (ray_ready),
    .ray_data          (ray_data)
  );

  // Output merge and pixel port
  logic [3:0]       part_pix_valid;
  logic [3:0]       part_pix_ready;
  logic [3:0][39:0] part_pix_data;

  eac_output u_output (
    .clk               (top_clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .list_start        (list_start),
    .list_active       (list_active),
    .clear             (core_clear),
    .busy              (busy),
    .merge_error       (merge_error),
    .beats_out         (beats_out),
    .blocks_out        (blocks_out),
    .block_ready       (output_ready),
    .block_load        (block_load),
    .block_last_column (block_last_column),
    .block_last_word   (block_last_word),
    .block_seq         (block_seq),
    .part_valid        (part_pix_valid),
    .part_ready        (part_pix_ready),
    .part_data         (part_pix_data),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_tag           (pix_tag)
  );

  // Partition drops
  // Each partition's copy of the fill head beat and the stepper's own
  // registers drive the partition ports, and every partition gets its own
  // reset pipeline.
  logic [3:0]        part_fill_valid;
  logic [3:0]        part_fill_ready;
  logic [3:0][255:0] part_fill_data;

  eac_fill_drops u_fill_drops (
    .clk         (top_clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .in_valid    (fill_valid),
    .in_ready    (fill_ready),
    .in_data     (fill_data),
    .out_valid   (part_fill_valid),
    .out_ready   (part_fill_ready),
    .out_data    (part_fill_data)
  );

  logic [4:0][287:0] pass_through;

  assign pass_through[0] = pt_in;
  assign pt_out          = pass_through[4];

  for (genvar k = 0; k < 4; k++) begin : g_part
    logic        part_rst_n;
    logic [16:0] part_scan_in;
    logic [16:0] part_scan_out;

    // One pipeline for each partition, in a module of its own so that
    // synthesis keeps the four copies, which are placed apart
    eac_reset_pipe u_reset_pipe (
      .clk       (top_clk),
      .rst_in_n  (core_rst_n),
      .rst_out_n (part_rst_n)
    );

    eac_part u_part (
      .clk        (part_clk[k]),
      .rst_n      (part_rst_n),
      .ray_valid  (ray_valid[k]),
      .ray_ready  (ray_ready[k]),
      .ray_data   (ray_data[k]),
      .fill_valid (part_fill_valid[k]),
      .fill_ready (part_fill_ready[k]),
      .fill_data  (part_fill_data[k]),
      .pix_valid  (part_pix_valid[k]),
      .pix_ready  (part_pix_ready[k]),
      .pix_data   (part_pix_data[k]),
      .pt_in      (pass_through[k]),
      .pt_out     (pass_through[k+1]),
      .scan_en    (scan_enable),
      .scan_in    (part_scan_in),
      .scan_out   (part_scan_out)
    );

    // Scan pins are timed against the top's shift group. A chain into a
    // later group is held by a latch on the top's clock, and a chain out of an
    // earlier group by a latch on that group's clock, so that half a test
    // period covers the stagger.
    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_scan
      if (k >= 2) begin : g_later
        eac_lockup_latch u_latch (
          .clk (top_clk),
          .d   (scan_in[17*k + bit_index]),
          .q   (part_scan_in[bit_index])
        );
        assign scan_out[17*k + bit_index] = part_scan_out[bit_index];
      end else begin : g_earlier
        assign part_scan_in[bit_index] = scan_in[17*k + bit_index];
        eac_lockup_latch u_latch (
          .clk (part_clk[k]),
          .d   (part_scan_out[bit_index]),
          .q   (scan_out[17*k + bit_index])
        );
      end
    end
  end

  // The flow stitches the top's own ten chains onto these pins
  assign scan_out[77:68] = '0;

endmodule
