// Self-checking bench of the cluster top. Every run loads all top cases into
// one frame store, programs descriptor lists through the register port and
// compares every pixel beat, in order, with the reference model's beats. An
// AXI4 read slave, a register-port master, a pixel sink, the pass-through
// check and a JTAG driver surround the design, and +test picks the traffic,
// the resets and the TAP sequences of the run.
module eac_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  FRAME_WORDS      = 65536;
  localparam int  MAX_BEATS        = 4096;
  localparam int  MAX_DESCRIPTORS  = 256;
  localparam int  CONFIG_LINES     = 11;
  localparam int  CASE_COUNT       = 7;
  localparam int  BURST_SLOTS      = 8;
  localparam int  PT_WIDTH         = 288;
  localparam int  MAX_ERRORS       = 8;
  localparam real REG_PERIOD_NS    = 4.0;
  localparam real TCK_PERIOD_NS    = 5.0;

  // Minimum reset lengths of the specification, in cycles of each domain
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  REG_RESET_MIN    = 8;
  localparam int  TAP_RESET_MIN    = 1;

  // trst_n rises this long after a falling edge of tck, while tck is low
  localparam real TAP_RELEASE_NS    = 1.0;

  // The register file acknowledges two cycles after the edge that takes the
  // request, so the bench, which drives it at a falling edge, sees reg_ack at
  // the third rising edge. A core register in core reset answers as fast.
  localparam int  REG_FILE_ACK_EDGE = 3;
  localparam int  REG_TIMEOUT       = 400;
  localparam int  DRAIN_STALL_LIMIT = 4;
  localparam int  WINDOW_PAUSE      = 320;

  // Four partitions at 16 pixels per 17 clocks each
  localparam real CLUSTER_RATE_MIN  = 64.0;

  // Frame store latency of the workload, in clk cycles from address to first
  // beat. The second staging slot must hide it, so the rate holds.
  localparam int  WORKLOAD_LATENCY  = 64;

  // Registers
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_DESC_BASE     = 12'h00C;
  localparam logic [11:0] REG_DESC_COUNT    = 12'h010;
  localparam logic [11:0] REG_DESC_DONE     = 12'h014;
  localparam logic [11:0] REG_DESC_REJECTED = 12'h018;
  localparam logic [11:0] REG_BEATS_OUT     = 12'h01C;
  localparam logic [11:0] REG_BLOCKS_OUT    = 12'h020;

  localparam logic [31:0] ID_VALUE      = 32'h1EAC_0100;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1EAC_0001;
  localparam logic [31:0] CTRL_START    = 32'h1;
  localparam logic [31:0] CTRL_CLEAR    = 32'h2;
  localparam int          STATUS_BUSY        = 0;
  localparam int          STATUS_DESC_ERROR  = 1;
  localparam int          STATUS_AXI_ERROR   = 2;
  localparam int          STATUS_CORE_RESET  = 3;
  localparam int          STATUS_MERGE_ERROR = 4;
  localparam logic [31:0] STATUS_IN_RESET    = 32'h8;
  localparam logic [31:0] CAPTURE_BASE       = 32'h0005_5540;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_SCAN    = 4'b1000;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // Run options
  string test_name;
  string case_root;
  int    seed;
  real   period_ns;

  // Clocks, asynchronous to one another. The register and test clocks start
  // at phases drawn from the seed.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic tck     = 1'b0;

  initial begin
    real clk_high_ns;
    real clk_low_ns;
    real reg_phase_ns;
    real tck_phase_ns;
    int  phase_seed;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    clk_high_ns  = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns   = period_ns - clk_high_ns;
    reg_phase_ns = 0.137 + real'((phase_seed * 1291) % 3700) / 1000.0;
    tck_phase_ns = 0.411 + real'((phase_seed * 2477) % 4300) / 1000.0;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
        end
      end
      begin
        #(tck_phase_ns);
        forever begin
          #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
          #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
        end
      end
    join_none
  end

  // Ports. Every reset is low from time zero.
  logic                rst_n         = 1'b0;
  logic                reg_rst_n     = 1'b0;
  logic                trst_n        = 1'b0;
  logic                m_axi_aresetn = 1'b0;
  logic                tms           = 1'b1;
  logic                tdi           = 1'b0;
  logic                tdo;
  logic                scan_en       = 1'b0;
  logic [77:0]         scan_in       = '0;
  logic [77:0]         scan_out;

  logic [31:0]         m_axi_araddr;
  logic [7:0]          m_axi_arlen;
  logic [2:0]          m_axi_arsize;
  logic [1:0]          m_axi_arburst;
  logic [3:0]          m_axi_arid;
  logic                m_axi_arvalid;
  logic                m_axi_arready = 1'b0;
  logic [255:0]        m_axi_rdata   = '0;
  logic [1:0]          m_axi_rresp   = 2'd0;
  logic [3:0]          m_axi_rid     = 4'd0;
  logic                m_axi_rlast   = 1'b0;
  logic                m_axi_rvalid  = 1'b0;
  logic                m_axi_rready;

  logic                pix_valid;
  logic                pix_ready = 1'b0;
  logic [119:0]        pix_data;
  logic [9:0]          pix_tag;

  logic [PT_WIDTH-1:0] pt_in = '0;
  logic [PT_WIDTH-1:0] pt_out;

  logic                reg_req   = 1'b0;
  logic                reg_we    = 1'b0;
  logic [11:0]         reg_addr  = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  eac_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axi_aresetn (m_axi_aresetn),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Pseudo-random sources
  logic [63:0] axi_random = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] pix_random = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] pt_random  = 64'hd1b5_4a32_d192_ed03;

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    logic [63:0] value;
    value = next_random(state);
    return (value % 100) < 64'(percent);
  endfunction

  function automatic int pick(inout logic [63:0] state, input int low, input int high);
    logic [63:0] value;
    value = next_random(state);
    return low + int'(value % 64'(high - low + 1));
  endfunction

  // Errors
  int     error_count = 0;
  bit     stopping    = 1'b0;
  longint cycle       = 0;

  // $finish ends the run after the current time step, so the caller waits
  // here and BENCH FAIL stays the last line printed.
  task automatic finish_fail();
    stopping = 1'b1;
    $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
    wait (error_count < 0);
  endtask

  task automatic fail(input string message);
    if (!stopping) begin
      error_count = error_count + 1;
      $display("ERROR: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= MAX_ERRORS) begin
        finish_fail();
      end
    end
  endtask

  task automatic stop_fail(input string message);
    if (!stopping) begin
      error_count = error_count + 1;
      $display("ERROR: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      finish_fail();
    end
  endtask

  // Frame store and case data
  logic [255:0] frame_store    [FRAME_WORDS];
  logic [131:0] expected_beats [MAX_BEATS];
  logic [131:0] case_beat_words [MAX_BEATS];
  logic [31:0]  case_config    [CONFIG_LINES];
  string        case_names     [CASE_COUNT] = '{"workload", "seams", "shapes", "straddle", "random",
                                                                "window", "narrow"};

  // The list in progress
  string        list_name;
  bit           list_active = 1'b0;
  logic [31:0]  list_base;
  int           list_count;
  int           list_beats;
  int           list_blocks;
  int           list_rejected;
  logic [31:0]  list_status;
  logic [31:0]  list_tiles     [MAX_DESCRIPTORS];
  int           block_end      [MAX_DESCRIPTORS];
  longint       beat_cycle     [MAX_BEATS];

  function automatic int frame_index(input logic [31:0] address);
    return int'(address[20:5]);
  endfunction

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) > 0) begin
        if (line.len() > 0 && line[0] != "\n" && line[0] != "/" && line[0] != "@") begin
          lines++;
        end
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_frame_store();
    string path;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      frame_store[index] = '0;
    end
    foreach (case_names[number]) begin
      path = {case_root, "/", case_names[number], "/memory.hex"};
      if (count_lines(path) <= 0) begin
        stop_fail({path, ": missing or empty"});
      end
      $readmemh(path, frame_store);
    end
  endtask

  // Loads a case's expected beats and counts, and works out from the
  // descriptors in the frame store which tiles the list must read. A list
  // may be a slice of the case's descriptors: it expects the beats of the
  // slice's blocks, with sequence numbers counted afresh from its first
  // block, since a block's pixels depend only on its descriptor.
  task automatic load_list(input string name, input int first, input int count);
    string        folder;
    string        path;
    int           lines;
    logic [255:0] word;
    logic [31:0]  tile;
    int           width;
    int           height;
    int           case_count;
    int           case_beats;
    int           case_rejected;
    int           beats;
    int           block_start;
    int           offset;
    int           slice_start;
    bit           valid;

    folder = {case_root, "/", name};
    path = {folder, "/config.hex"};
    lines = count_lines(path);
    if (lines != CONFIG_LINES) begin
      stop_fail($sformatf("%s: %0d lines, expected %0d", path, lines, CONFIG_LINES));
    end
    $readmemh(path, case_config);
    case_count    = int'(case_config[1]);
    case_beats    = int'(case_config[2]);
    case_rejected = int'(case_config[3]);
    if (count < 0) begin
      first = 0;
      count = case_count;
    end
    if (case_count > MAX_DESCRIPTORS || case_beats > MAX_BEATS || count <= 0 || first + count > case_count) begin
      stop_fail($sformatf("%s: descriptors %0d to %0d of %0d, %0d beats, do not fit the bench", folder,
                          first, first + count - 1, case_count, case_beats));
    end

    path = {folder, "/beats.hex"};
    lines = count_lines(path);
    if (lines != case_beats) begin
      stop_fail($sformatf("%s: %0d beats, config.hex gives %0d", path, lines, case_beats));
    end
    $readmemh(path, case_beat_words, 0, case_beats - 1);

    // Tags run in order within each block of the case
    lines       = 0;
    block_start = 0;
    for (int index = 0; index < case_beats; index++) begin
      if (int'(case_beat_words[index][127:120]) != index - block_start
          || int'(case_beat_words[index][129:128]) != lines % 4) begin
        stop_fail($sformatf("%s: beat %0d has tag %h", path, index, case_beat_words[index][129:120]));
      end
      if (index == case_beats - 1
          || case_beat_words[index + 1][129:128] != case_beat_words[index][129:128]) begin
        lines++;
        block_start = index + 1;
      end
    end

    list_name     = (first == 0 && count == case_count) ? name
                    : $sformatf("%s[%0d:%0d]", name, first, first + count - 1);
    list_base     = case_config[0] + 32'(64 * first);
    list_count    = count;
    list_blocks   = 0;
    list_beats    = 0;
    list_rejected = 0;
    lines         = 0;
    beats         = 0;
    slice_start   = 0;
    for (int number = 0; number < case_count; number++) begin
      word   = frame_store[frame_index(case_config[0] + 32'(64 * number))];
      tile   = word[31:0];
      width  = int'(word[37:32]);
      height = int'(word[43:38]);
      valid  = width % 4 == 0 && width >= 4 && width <= 32 && height >= 1 && height <= 32
               && tile[11:0] == 12'd0 && word[45:44] != 2'd3;
      if (number == first) begin
        slice_start = beats;
      end
      if (number >= first && number < first + count) begin
        if (valid) begin
          list_tiles[list_blocks] = tile;
          list_blocks++;
          list_beats += width / 4 * height;
          block_end[list_blocks - 1] = list_beats;
        end else begin
          list_rejected++;
        end
      end
      if (valid) begin
        beats += width / 4 * height;
      end else begin
        lines++;
      end
    end
    if (lines != case_rejected || beats != case_beats) begin
      stop_fail($sformatf("%s: descriptors give %0d rejected and %0d beats, config.hex %0d and %0d",
                          folder, lines, beats, case_rejected, case_beats));
    end
    list_status = (list_rejected > 0) ? 32'(1 << STATUS_DESC_ERROR) : 32'd0;
    if (count == case_count && list_status != case_config[4]) begin
      stop_fail($sformatf("%s: config.hex gives STATUS %h after the list, descriptors %h", folder,
                          case_config[4], list_status));
    end

    offset = 0;
    for (int block = 0; block < list_blocks; block++) begin
      for (int index = offset; index < block_end[block]; index++) begin
        expected_beats[index] = case_beat_words[slice_start + index];
        expected_beats[index][129:128] = 2'(block);
      end
      offset = block_end[block];
    end
  endtask

  // Monitors are enabled once the power-up resets have acted, and held off
  // while the design is in a test mode and until the core reset after it.
  bit checks_on   = 1'b0;
  bit test_window = 1'b0;
  bit monitors_on;
  assign monitors_on = checks_on && !test_window;

  // Core reset as the clock domain saw it at the previous rising edge
  bit core_reset_prev  = 1'b1;
  bit axi_reset_prev   = 1'b1;

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    core_reset_prev <= !rst_n;
    axi_reset_prev  <= !m_axi_aresetn;
  end

  // Stimulus on clk is worked out at the rising edge and reaches the ports at
  // the falling edge, so that a netlist whose flops sit behind clock buffers
  // still samples it one cycle later.
  logic                next_arready = 1'b0;
  logic [255:0]        next_rdata   = '0;
  logic [3:0]          next_rid     = 4'd0;
  logic                next_rlast   = 1'b0;
  logic                next_rvalid  = 1'b0;
  logic [1:0]          next_rresp   = 2'd0;
  logic                next_pix_ready = 1'b0;
  logic [PT_WIDTH-1:0] next_pt_in   = '0;

  always @(negedge clk) begin
    m_axi_arready <= next_arready;
    m_axi_rdata   <= next_rdata;
    m_axi_rid     <= next_rid;
    m_axi_rlast   <= next_rlast;
    m_axi_rvalid  <= next_rvalid;
    m_axi_rresp   <= next_rresp;
    pix_ready     <= next_pix_ready;
    if (!pt_on_tck) begin
      pt_in <= next_pt_in;
    end
  end

  // AXI read slave
  int  ar_ready_percent = 100;
  int  r_valid_percent  = 100;
  int  latency_min      = 6;
  int  latency_max      = 6;
  int  switch_percent   = 0;
  bit  hold_tile_reads  = 1'b0;
  logic [1:0] inject_code = 2'd0;
  logic [3:0] inject_id   = 4'd0;
  bit  inject_stray     = 1'b0;

  bit          slot_used  [BURST_SLOTS];
  logic [31:0] slot_addr  [BURST_SLOTS];
  logic [3:0]  slot_id    [BURST_SLOTS];
  int          slot_len   [BURST_SLOTS];
  int          slot_beat  [BURST_SLOTS];
  longint      slot_due   [BURST_SLOTS];
  longint      slot_order [BURST_SLOTS];
  longint      ar_total         = 0;
  int          bursts_open      = 0;
  int          open_by_id [2]   = '{0, 0};
  int          r_slot           = -1;
  int          last_slot        = -1;
  int          desc_reads       = 0;
  int          tile_reads       = 0;
  int          tile_beats       = 0;
  int          reordered_bursts = 0;
  int          interleaved_beats = 0;
  int          drain_stall      = 0;
  int          stray_taken      = 0;
  longint      stray_cycle      = -1;
  int          ready_rule_edges = 0;
  int          ready_high_edges = 0;
  longint      drain_end_cycle  = -1;
  longint      reset_first_cycle = -1;
  bit          drain_window     = 1'b0;
  bit          reset_ar_allowed = 1'b0;
  logic [31:0] reset_ar_addr;
  logic [3:0]  reset_ar_id;
  bit          ar_waiting_prev  = 1'b0;
  logic [48:0] ar_payload_prev;
  logic [48:0] ar_payload;
  assign ar_payload = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid};

  function automatic int head_of(input logic [3:0] id);
    int head;
    head = -1;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      if (slot_used[slot] && slot_id[slot] == id && (head < 0 || slot_order[slot] < slot_order[head])) begin
        head = slot;
      end
    end
    return head;
  endfunction

  function automatic int free_slot();
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      if (!slot_used[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  task automatic check_ar_request();
    int   beats;
    int   slot;
    int   id;
    logic [31:0] expected;

    if ($isunknown(ar_payload)) begin
      fail($sformatf("read address with unknown bits: addr %h len %h size %h burst %h id %h",
                     m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid));
      return;
    end
    id    = int'(m_axi_arid);
    beats = int'(m_axi_arlen) + 1;
    if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
      fail($sformatf("read of %h with ARSIZE %0d and ARBURST %0d", m_axi_araddr, m_axi_arsize,
                     m_axi_arburst));
    end
    if (id > 1 || (id == 0 && m_axi_arlen != 8'd1) || (id == 1 && m_axi_arlen != 8'd127)) begin
      fail($sformatf("read of %h with ARID %0d and ARLEN %0d", m_axi_araddr, id, m_axi_arlen));
    end
    if (m_axi_araddr[4:0] != 5'd0 || 32'(m_axi_araddr[11:0]) + 32'(32 * beats) > 32'd4096) begin
      fail($sformatf("read of %h, %0d beats, is unaligned or crosses 4 KB", m_axi_araddr, beats));
    end
    if (id <= 1 && open_by_id[id] >= (id == 0 ? 1 : 2)) begin
      fail($sformatf("read of %h with ARID %0d while %0d bursts of that ID are in flight",
                     m_axi_araddr, id, open_by_id[id]));
    end

    // Addresses in list order, except the one read left pending by a core reset
    if (reset_ar_allowed) begin
      reset_ar_allowed = 1'b0;
      if (m_axi_araddr != reset_ar_addr || m_axi_arid != reset_ar_id) begin
        fail($sformatf("read of %h ID %0d accepted in core reset, pending was %h ID %0d",
                       m_axi_araddr, m_axi_arid, reset_ar_addr, reset_ar_id));
      end
    end else if (!list_active || core_reset_prev) begin
      fail($sformatf("read of %h ID %0d with no list running", m_axi_araddr, id));
    end else if (id == 0) begin
      expected = list_base + 32'(64 * desc_reads);
      if (desc_reads >= list_count) begin
        fail($sformatf("descriptor read %0d of a list of %0d", desc_reads + 1, list_count));
      end else if (m_axi_araddr != expected) begin
        fail($sformatf("descriptor %0d read at %h, expected %h", desc_reads, m_axi_araddr, expected));
      end
      desc_reads++;
    end else if (id == 1) begin
      if (tile_reads >= list_blocks) begin
        fail($sformatf("tile read %0d of a list with %0d accepted blocks", tile_reads + 1, list_blocks));
      end else if (m_axi_araddr != list_tiles[tile_reads]) begin
        fail($sformatf("tile %0d read at %h, expected %h", tile_reads, m_axi_araddr,
                       list_tiles[tile_reads]));
      end
      tile_reads++;
    end

    slot = free_slot();
    if (slot < 0) begin
      stop_fail("frame store model has no free burst slot");
    end
    slot_used[slot]  = 1'b1;
    slot_addr[slot]  = m_axi_araddr;
    slot_id[slot]    = m_axi_arid;
    slot_len[slot]   = beats;
    slot_beat[slot]  = 0;
    slot_due[slot]   = cycle + 64'(pick(axi_random, latency_min, latency_max));
    slot_order[slot] = ar_total;
    ar_total++;
    bursts_open++;
    if (id <= 1) begin
      open_by_id[id]++;
    end
  endtask

  // Picks the next beat: the burst in progress, or at its end or by chance
  // the head burst of either ID. Bursts of one ID keep their order.
  function automatic int choose_slot();
    int  heads [2];
    bit  ready [2];
    heads[0] = head_of(4'd0);
    heads[1] = head_of(4'd1);
    for (int id = 0; id < 2; id++) begin
      ready[id] = heads[id] >= 0 && slot_due[heads[id]] <= cycle;
    end
    if (last_slot >= 0 && slot_used[last_slot] && slot_beat[last_slot] > 0
        && !chance(axi_random, switch_percent)) begin
      return last_slot;
    end
    if (ready[0] && ready[1]) begin
      return chance(axi_random, 50) ? heads[0] : heads[1];
    end
    if (ready[0]) begin
      return heads[0];
    end
    if (ready[1]) begin
      return heads[1];
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int slot;
    bit r_taken;
    bit drain_owed;

    // RREADY in core reset. Edge 0 is the first rising edge with rst_n low.
    // The value sampled here was set at the edge before, so it may be high
    // only if that edge left a burst without its RLAST or an address waiting
    // for ARREADY.
    if (!rst_n && !core_reset_prev) begin
      reset_first_cycle = cycle;
    end
    drain_owed = bursts_open > 0 || m_axi_arvalid === 1'b1;
    if (core_reset_prev && !drain_owed) begin
      ready_rule_edges++;
      if (m_axi_rready !== 1'b0) begin
        ready_high_edges++;
        if (monitors_on) begin
          fail($sformatf("RREADY %b after edge %0d of core reset with no burst left to drain, last RLAST at edge %0d",
                         m_axi_rready, cycle - reset_first_cycle - 1, drain_end_cycle - reset_first_cycle));
        end
      end
    end

    if (!m_axi_aresetn) begin
      // The interconnect forgets every burst
      for (int index = 0; index < BURST_SLOTS; index++) begin
        slot_used[index] = 1'b0;
      end
      bursts_open      = 0;
      open_by_id       = '{0, 0};
      r_slot           = -1;
      last_slot        = -1;
      drain_window     = 1'b0;
      drain_stall      = 0;
      reset_ar_allowed = 1'b0;
      ar_waiting_prev  = 1'b0;
      next_rvalid     <= 1'b0;
      next_rlast      <= 1'b0;
      next_arready    <= 1'b0;
      if (monitors_on && axi_reset_prev && m_axi_arvalid !== 1'b0) begin
        fail("ARVALID high while m_axi_aresetn is low");
      end
    end else begin
      // Address channel rules
      if (monitors_on && !axi_reset_prev) begin
        if (ar_waiting_prev && (m_axi_arvalid !== 1'b1 || ar_payload !== ar_payload_prev)) begin
          fail($sformatf("read address withdrawn or changed before ARREADY: valid %b, %h then %h",
                         m_axi_arvalid, ar_payload_prev, ar_payload));
        end
        if (core_reset_prev && m_axi_arvalid === 1'b1 && !ar_waiting_prev) begin
          fail($sformatf("new read address %h issued while the core is in reset", m_axi_araddr));
        end
        if ($isunknown(m_axi_arvalid) || $isunknown(m_axi_rready)) begin
          fail($sformatf("ARVALID %b or RREADY %b unknown", m_axi_arvalid, m_axi_rready));
        end
      end

      // First edge of a core reset: a pending read may still be accepted
      if (!rst_n && !core_reset_prev && m_axi_arvalid === 1'b1 && !m_axi_arready) begin
        reset_ar_allowed = 1'b1;
        reset_ar_addr    = m_axi_araddr;
        reset_ar_id      = m_axi_arid;
      end

      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (monitors_on) begin
          check_ar_request();
        end
      end
      ar_waiting_prev = m_axi_arvalid === 1'b1 && !m_axi_arready;
      ar_payload_prev = ar_payload;

      // Read data accepted
      r_taken = m_axi_rvalid && m_axi_rready === 1'b1;
      if (r_taken && r_slot < 0) begin
        stray_taken++;
        stray_cycle = cycle;
      end
      if (r_taken && r_slot >= 0) begin
        slot = r_slot;
        slot_beat[slot]++;
        if (slot_id[slot] == 4'd1) begin
          tile_beats++;
        end
        if (slot_beat[slot] == slot_len[slot]) begin
          slot_used[slot] = 1'b0;
          bursts_open--;
          drain_end_cycle = cycle;
          if (slot_id[slot] <= 4'd1) begin
            open_by_id[slot_id[slot][0]]--;
          end
        end
        drain_stall = 0;
      end

      // A core reset must drain every burst that the read master issued
      if (!rst_n && (bursts_open > 0 || reset_ar_allowed)) begin
        drain_window = 1'b1;
      end
      if (drain_window && bursts_open == 0 && !reset_ar_allowed) begin
        drain_window = 1'b0;
      end
      if (drain_window && m_axi_rvalid && !r_taken) begin
        drain_stall++;
        if (monitors_on && drain_stall > DRAIN_STALL_LIMIT) begin
          fail($sformatf("read data not drained during core reset: RREADY low for %0d cycles",
                         drain_stall));
        end
      end

      // Next beat, held until it is taken
      if (!m_axi_rvalid || r_taken) begin
        slot = -1;
        if (chance(axi_random, r_valid_percent)) begin
          slot = choose_slot();
        end
        if (slot >= 0) begin
          if (last_slot >= 0 && slot != last_slot && slot_used[last_slot] && slot_beat[last_slot] > 0) begin
            interleaved_beats++;
          end
          if (slot_beat[slot] == 0) begin
            for (int other = 0; other < BURST_SLOTS; other++) begin
              if (slot_used[other] && slot_order[other] < slot_order[slot] && slot_beat[other] == 0) begin
                reordered_bursts++;
                break;
              end
            end
          end
          r_slot       = slot;
          last_slot    = slot;
          next_rvalid <= 1'b1;
          next_rid    <= slot_id[slot];
          next_rlast  <= (slot_beat[slot] == slot_len[slot] - 1);
          next_rdata  <= frame_store[frame_index(slot_addr[slot] + 32'(32 * slot_beat[slot]))];
          next_rresp  <= 2'd0;
          // An error response on the next beat of one ID, whose data is still used
          if (inject_code != 2'd0 && slot_id[slot] == inject_id) begin
            next_rresp  <= inject_code;
            inject_code = 2'd0;
          end
        end else if (inject_stray && bursts_open > 0) begin
          // A beat with an ID that no burst has, which the master must discard
          r_slot       = -1;
          inject_stray = 1'b0;
          next_rvalid <= 1'b1;
          next_rid    <= 4'd6;
          next_rlast  <= 1'b1;
          next_rresp  <= 2'd0;
          next_rdata  <= {4{next_random(axi_random)}};
        end else begin
          next_rvalid <= 1'b0;
          next_rlast  <= 1'b0;
        end
      end

      // ARREADY is decided a cycle ahead, so a hold accepts only a descriptor
      // read that is already waiting.
      if (hold_tile_reads) begin
        next_arready <= m_axi_arvalid === 1'b1 && m_axi_arid == 4'd0 && !m_axi_arready;
      end else begin
        next_arready <= free_slot() >= 0 && chance(axi_random, ar_ready_percent);
      end
    end
  end

  // Pass-through bus: pt_out is pt_in four rising edges later, of clk in
  // func and of tck in capture mode
  logic [PT_WIDTH-1:0] pt_history [4];
  int                  pt_primed = 0;
  bit                  pt_on_tck = 1'b0;
  logic [PT_WIDTH-1:0] pt_tck_history [4];
  int                  pt_tck_primed = 0;
  int                  pt_tck_checked = 0;

  // In capture mode pt_in changes 2.25 ns after the rising edge of tck, after
  // the capture tap (2 ns) and before the falling edge. A group whose flops
  // took the falling edge would then pass the word on half a cycle early.
  always @(posedge tck) begin
    logic [PT_WIDTH-1:0] pattern;
    if (pt_on_tck) begin
      for (int word = 0; word < PT_WIDTH / 64 + 1; word++) begin
        pattern = {pattern[PT_WIDTH-65:0], next_random(pt_random)};
      end
      #(0.45 * TCK_PERIOD_NS);
      pt_in <= pattern;
    end
  end

  always @(posedge tck) begin
    if (!pt_on_tck) begin
      pt_tck_primed <= 0;
    end else begin
      if (pt_tck_primed >= 4) begin
        pt_tck_checked <= pt_tck_checked + 1;
        if (pt_out !== pt_tck_history[3]) begin
          fail($sformatf("capture mode: pt_out differs from pt_in of four tck cycles before in bits %h",
                         pt_out ^ pt_tck_history[3]));
        end
      end else begin
        pt_tck_primed <= pt_tck_primed + 1;
      end
    end
    pt_tck_history <= '{pt_in, pt_tck_history[0], pt_tck_history[1], pt_tck_history[2]};
  end

  always @(posedge clk) begin
    logic [PT_WIDTH-1:0] pattern;
    for (int word = 0; word < PT_WIDTH / 64 + 1; word++) begin
      pattern = {pattern[PT_WIDTH-65:0], next_random(pt_random)};
    end
    next_pt_in <= pattern;

    if (!monitors_on) begin
      pt_primed <= 0;
    end else begin
      if (pt_primed >= 4 && pt_out !== pt_history[3]) begin
        fail($sformatf("pt_out differs from pt_in of four cycles before in bits %h",
                       pt_out ^ pt_history[3]));
      end
      if (pt_primed < 4) begin
        pt_primed <= pt_primed + 1;
      end
    end
    pt_history <= '{pt_in, pt_history[0], pt_history[1], pt_history[2]};
  end

  // Pixel sink
  int          pix_ready_percent = 100;
  int          pix_toggle_per_mille = 0;
  int          beats_seen        = 0;
  int          blocks_seen       = 0;
  bit          pix_waiting_prev  = 1'b0;
  logic [129:0] pix_waiting_word;
  logic [129:0] pix_word;
  assign pix_word = {pix_tag, pix_data};

  always @(posedge clk) begin
    if (monitors_on) begin
      if (core_reset_prev && pix_valid !== 1'b0) begin
        fail($sformatf("pix_valid %b while the core is in reset", pix_valid));
      end else if (!core_reset_prev && $isunknown(pix_valid)) begin
        fail("pix_valid unknown");
      end
      if (pix_waiting_prev && rst_n && (pix_valid !== 1'b1 || pix_word !== pix_waiting_word)) begin
        fail($sformatf("beat withdrawn or changed while pix_ready was low: valid %b, %h then %h",
                       pix_valid, pix_waiting_word, pix_word));
      end

      if (pix_valid === 1'b1 && pix_ready) begin
        if (!list_active || core_reset_prev) begin
          fail($sformatf("beat %h with no list running", pix_word));
        end else if (beats_seen >= list_beats) begin
          fail($sformatf("beat %h after all %0d beats of %s", pix_word, list_beats, list_name));
        end else begin
          if (pix_word !== expected_beats[beats_seen][129:0]) begin
            fail($sformatf("%s beat %0d: tag %h data %h, expected tag %h data %h", list_name,
                           beats_seen, pix_tag, pix_data, expected_beats[beats_seen][129:120],
                           expected_beats[beats_seen][119:0]));
          end
          beat_cycle[beats_seen] = cycle;
          if (beats_seen + 1 == block_end[blocks_seen]) begin
            blocks_seen = blocks_seen + 1;
          end
        end
        beats_seen = beats_seen + 1;
      end
    end
    pix_waiting_prev = pix_valid === 1'b1 && !pix_ready && rst_n;
    pix_waiting_word = pix_word;
    // Bursty ready: stretches of about 1000 / pix_toggle_per_mille cycles
    if (pix_toggle_per_mille > 0) begin
      next_pix_ready <= (next_random(pix_random) % 1000 < 64'(pix_toggle_per_mille)) ? !pix_ready : pix_ready;
    end else begin
      next_pix_ready <= chance(pix_random, pix_ready_percent);
    end
  end

  // Register port monitor
  bit reg_reset_prev = 1'b1;
  bit reg_ack_prev   = 1'b0;
  bit reg_req_prev   = 1'b0;

  always @(posedge reg_clk) begin
    if (monitors_on) begin
      if (reg_reset_prev && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b while reg_rst_n is low", reg_ack));
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else if (reg_ack && !reg_req_prev) begin
        fail("reg_ack without a request at the edge before");
      end else if (reg_ack && reg_ack_prev) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
      end
    end
    reg_reset_prev <= !reg_rst_n;
    reg_ack_prev   <= reg_ack === 1'b1;
    reg_req_prev   <= reg_req;
  end

  // Register master
  int reg_waited;
  int reg_beats_at_request;
  int reg_beats_at_ack;

  // Starts a request at the current falling edge of reg_clk and waits for
  // its acknowledge.
  task automatic reg_access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_beats_at_request = beats_seen;
    reg_waited = 0;
    do begin
      @(posedge reg_clk);
      reg_waited++;
      if (reg_waited > REG_TIMEOUT) begin
        stop_fail($sformatf("register %s at %03h not acknowledged in %0d reg_clk cycles",
                            write ? "write" : "read", address, REG_TIMEOUT));
      end
    end while (reg_ack !== 1'b1);
    read_data        = reg_rdata;
    reg_beats_at_ack = beats_seen;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_access_now(write, address, data, read_data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic reg_file_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    reg_expect(address, expected, what);
    if (reg_waited != REG_FILE_ACK_EDGE) begin
      fail($sformatf("%s: register %03h acknowledged after %0d cycles", what, address, reg_waited));
    end
  endtask

  // BEATS_OUT and BLOCKS_OUT hold counts from some cycle between request and
  // acknowledge
  task automatic check_beats_out(input string what);
    logic [31:0] value;
    reg_read(REG_BEATS_OUT, value);
    if (int'(value) < reg_beats_at_request || int'(value) > reg_beats_at_ack) begin
      fail($sformatf("%s: BEATS_OUT reads %0d, sink counted %0d to %0d", what, value,
                     reg_beats_at_request, reg_beats_at_ack));
    end
  endtask

  task automatic check_blocks_out(input string what);
    logic [31:0] value;
    int          blocks_at_request;
    blocks_at_request = blocks_seen;
    reg_read(REG_BLOCKS_OUT, value);
    if (int'(value) < blocks_at_request || int'(value) > blocks_seen) begin
      fail($sformatf("%s: BLOCKS_OUT reads %0d, sink counted %0d to %0d", what, value,
                     blocks_at_request, blocks_seen));
    end
  endtask

  // JTAG
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Reference state of the TAP; tdo must be low outside the shift states.
  // The TAP obeys tms from the first rising edge of tck after trst_n rises.
  tap_state_t tap_state   = TEST_LOGIC_RESET;
  bit         tap_checks  = 1'b0;

  always @(posedge tck) begin
    if (tap_checks && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo %b in TAP state %s", tdo, tap_state.name()));
    end
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo changes on the falling edge only
  always @(posedge tck) begin
    logic tdo_at_rise;
    tdo_at_rise = tdo;
    #(TCK_PERIOD_NS / 4.0);
    if (tap_checks && trst_n && tdo !== tdo_at_rise) begin
      fail($sformatf("tdo changed from %b to %b after a rising edge of tck", tdo_at_rise, tdo));
    end
  end

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_moves(input int count, input logic [15:0] modes);
    bit ignored;
    for (int step = 0; step < count; step++) begin
      tap_step(modes[step], 1'b0, ignored);
    end
  endtask

  task automatic tap_expect_state(input tap_state_t expected, input string what);
    @(negedge tck);
    if (tap_state != expected) begin
      stop_fail($sformatf("JTAG driver out of step in %s: TAP model in %s, expected %s", what,
                          tap_state.name(), expected.name()));
    end
  endtask

  // Five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    tap_moves(6, 16'b011111);
    tap_expect_state(RUN_TEST_IDLE, "TAP reset by tms");
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, input string what);
    bit         out_bit;
    logic [3:0] captured;
    tap_expect_state(RUN_TEST_IDLE, what);
    tap_moves(4, 16'b0011);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], out_bit);
      captured[bit_index] = out_bit;
    end
    tap_moves(2, 16'b01);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("%s: instruction register captured %b, expected %b", what, captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                              input string what);
    bit out_bit;
    tap_expect_state(RUN_TEST_IDLE, what);
    data_out = '0;
    tap_moves(3, 16'b001);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
    end
    tap_moves(2, 16'b01);
  endtask

  // IDCODE followed by the first bits shifted in
  task automatic tap_check_idcode(input string what);
    logic [63:0] pattern;
    logic [63:0] shifted;
    pattern = 64'hA5;
    tap_shift_dr(40, pattern, shifted, what);
    if (shifted[31:0] !== IDCODE_VALUE || shifted[39:32] !== pattern[7:0]) begin
      fail($sformatf("%s: IDCODE path gave %h, expected %h then %h", what, shifted[39:0],
                     IDCODE_VALUE, pattern[7:0]));
    end
  endtask

  // The instruction register is 4 bits long: of 8 bits shifted through it,
  // the first 4 out are the captured 0001 and the next 4 the first 4 in.
  // The last 4 in (1111, BYPASS) are the instruction that Update-IR loads.
  task automatic tap_check_ir_length();
    logic [7:0] pattern;
    logic [7:0] shifted;
    bit         out_bit;
    pattern = 8'b1111_0110;
    tap_expect_state(RUN_TEST_IDLE, "instruction register length");
    tap_moves(4, 16'b0011);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      tap_step(bit_index == 7, pattern[bit_index], out_bit);
      shifted[bit_index] = out_bit;
    end
    tap_moves(2, 16'b01);
    if (shifted !== {pattern[3:0], IR_CAPTURE}) begin
      fail($sformatf("instruction register: 8 bits shifted gave %b, expected %b", shifted,
                     {pattern[3:0], IR_CAPTURE}));
    end
  endtask

  // trst_n in the middle of a data or instruction shift: the shift is lost,
  // IDCODE is selected again, and the access in the first tck cycle after
  // the reset reads the whole identification.
  task automatic tap_reset_in_shift(input bit instruction, input int bits_before);
    logic [7:0] code;
    bit         out_bit;
    string      what;
    code = {4'b0000, IR_SCAN};
    what = $sformatf("trst_n after %0d bits of a %s shift", bits_before,
                     string'(instruction ? "SCAN instruction" : "data"));
    tap_expect_state(RUN_TEST_IDLE, what);
    tap_moves(instruction ? 4 : 3, instruction ? 16'b0011 : 16'b001);
    for (int bit_index = 0; bit_index < bits_before; bit_index++) begin
      tap_step(1'b0, code[bit_index], out_bit);
    end
    tap_reset_pulse(TAP_RESET_MIN);
    tap_check_idcode({what, ", first TAP access"});
  endtask

  // A one-bit register that captures zero
  task automatic tap_check_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] shifted;
    pattern = 64'h0000_0000_0000_B4D3;
    tap_shift_dr(17, pattern, shifted, what);
    if (shifted[16:0] !== {pattern[15:0], 1'b0}) begin
      fail($sformatf("%s: bypass path gave %h, expected %h", what, shifted[16:0],
                     {pattern[15:0], 1'b0}));
    end
  endtask

  // Resets. Each is driven at a falling edge of its own clock.
  task automatic core_reset_pulse(input int cycles, input bit with_axi);
    @(negedge clk);
    rst_n = 1'b0;
    if (with_axi) begin
      m_axi_aresetn = 1'b0;
    end
    $display("%0s for %0d cycles at cycle %0d: %0s beat %0d, tile beat %0d, %0d bursts in flight, ARVALID %b",
             with_axi ? "rst_n and m_axi_aresetn" : "rst_n alone", cycles, cycle,
             list_active ? list_name : "no list,", beats_seen, tile_beats, bursts_open, m_axi_arvalid);
    repeat (cycles) @(negedge clk);
    list_active   = 1'b0;
    rst_n         = 1'b1;
    m_axi_aresetn = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // trst_n rises while tck is low, with tms already low, so the first rising
  // edge after it takes the TAP to Run-Test/Idle and the access that follows
  // starts in the first tck cycle after the reset.
  task automatic tap_release();
    #(TAP_RELEASE_NS);
    trst_n = 1'b1;
    tms    = 1'b0;
    tdi    = 1'b0;
  endtask

  task automatic tap_reset_pulse(input int cycles);
    @(negedge tck);
    #(TAP_RELEASE_NS);
    tms    = 1'b1;
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    tap_release();
    tap_expect_state(RUN_TEST_IDLE, "TAP reset release");
  endtask

  // Waits until STATUS shows the core out of reset, then checks that it
  // left reset idle, with its counters clear and no read still in flight.
  task automatic wait_core_out_of_reset(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status !== 32'd0 && status !== STATUS_IN_RESET) begin
        fail($sformatf("%s: STATUS reads %h around a core reset", what, status));
      end
      polls++;
      if (polls > 200) begin
        stop_fail($sformatf("%s: STATUS.CORE_RESET still set after %0d reads", what, polls));
      end
    end while (status[STATUS_CORE_RESET] !== 1'b0);
    if (bursts_open != 0 || reset_ar_allowed) begin
      fail($sformatf("%s: core left reset with %0d bursts in flight", what, bursts_open));
    end
    reg_expect(REG_BEATS_OUT, 32'd0, {what, ", BEATS_OUT after reset"});
    reg_expect(REG_BLOCKS_OUT, 32'd0, {what, ", BLOCKS_OUT after reset"});
    reg_expect(REG_DESC_DONE, 32'd0, {what, ", DESC_DONE after reset"});
    reg_expect(REG_DESC_REJECTED, 32'd0, {what, ", DESC_REJECTED after reset"});
  endtask

  // Power-up: every reset low from the start state. trst_n is released first
  // so that the core and register resets outlast any test mode that the
  // start state held, each by its own minimum.
  task automatic power_up(input int core_cycles, input int reg_cycles, input int tap_cycles);
    repeat (tap_cycles) @(negedge tck);
    tap_release();
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n         = 1'b1;
        m_axi_aresetn = 1'b1;
      end
      begin
        repeat (reg_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    checks_on  = 1'b1;
    tap_checks = 1'b1;
    tap_expect_state(RUN_TEST_IDLE, "power-up");
    wait_core_out_of_reset("power-up");
    reg_file_expect(REG_ID, ID_VALUE, "power-up");
    reg_file_expect(REG_DESC_BASE, 32'd0, "power-up");
    reg_file_expect(REG_DESC_COUNT, 32'd0, "power-up");
  endtask

  // Lists
  bit axi_error_expected = 1'b0;

  // Loads a case and starts it. The list may be programmed afresh, or run
  // again from the base and count the registers already hold.
  task automatic start_list_with(input string name, input int first, input int count, input bit reprogram,
                                 input logic [31:0] control);
    logic [31:0] status;
    load_list(name, first, count);
    if (reprogram) begin
      reg_write(REG_DESC_BASE, list_base);
      reg_write(REG_DESC_COUNT, 32'(list_count));
    end
    beats_seen  = 0;
    blocks_seen = 0;
    desc_reads  = 0;
    tile_reads  = 0;
    tile_beats  = 0;
    list_active = 1'b1;
    reg_write(REG_CTRL, control);
    reg_read(REG_STATUS, status);
    if ((status[STATUS_BUSY] !== 1'b1 && list_blocks > 0) || status[STATUS_CORE_RESET] !== 1'b0
        || (control[1] && status[STATUS_DESC_ERROR] !== 1'b0 && list_rejected == 0)) begin
      fail($sformatf("%s: STATUS reads %h after CTRL %h", name, status, control));
    end
  endtask

  task automatic start_list(input string name);
    start_list_with(name, 0, -1, 1'b1, CTRL_START);
  endtask

  // Polls STATUS until BUSY falls, checking BEATS_OUT on the way, and then
  // checks the beats, the reads and every counter of the list.
  task automatic finish_list(input int limit_cycles);
    logic [31:0] status;
    logic [31:0] final_status;
    longint      deadline;
    logic [31:0] error_bits;
    deadline   = cycle + 64'(limit_cycles);
    error_bits = 32'(1 << STATUS_MERGE_ERROR) | 32'(1 << STATUS_CORE_RESET);
    if (!axi_error_expected) begin
      error_bits = error_bits | 32'(1 << STATUS_AXI_ERROR);
    end
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & error_bits) != 32'd0 || (status[STATUS_DESC_ERROR] && list_rejected == 0)) begin
        fail($sformatf("%s: STATUS reads %h while the list runs", list_name, status));
      end
      if (status[STATUS_BUSY] !== 1'b1) begin
        break;
      end
      check_beats_out(list_name);
      check_blocks_out(list_name);
      if (cycle > deadline) begin
        stop_fail($sformatf("%s: list not finished after %0d cycles, %0d of %0d beats seen",
                            list_name, limit_cycles, beats_seen, list_beats));
      end
      repeat (4) @(negedge reg_clk);
    end
    if (beats_seen != list_beats || blocks_seen != list_blocks) begin
      fail($sformatf("%s: BUSY fell after %0d of %0d beats, %0d of %0d blocks", list_name,
                     beats_seen, list_beats, blocks_seen, list_blocks));
    end
    if (desc_reads != list_count || tile_reads != list_blocks || bursts_open != 0) begin
      fail($sformatf("%s: %0d descriptor and %0d tile reads for %0d and %0d, %0d bursts open",
                     list_name, desc_reads, tile_reads, list_count, list_blocks, bursts_open));
    end
    final_status = list_status;
    if (axi_error_expected) begin
      final_status[STATUS_AXI_ERROR] = 1'b1;
    end
    reg_expect(REG_STATUS, final_status, {list_name, ", STATUS at the end"});
    reg_expect(REG_DESC_DONE, 32'(list_count), {list_name, ", DESC_DONE"});
    reg_expect(REG_DESC_REJECTED, 32'(list_rejected), {list_name, ", DESC_REJECTED"});
    reg_expect(REG_BEATS_OUT, 32'(list_beats), {list_name, ", BEATS_OUT"});
    reg_expect(REG_BLOCKS_OUT, 32'(list_blocks), {list_name, ", BLOCKS_OUT"});
    list_active = 1'b0;
    $display("list %s: %0d beats of %0d blocks checked, %0d descriptors, %0d rejected, at cycle %0d",
             list_name, beats_seen, list_blocks, list_count, list_rejected, cycle);
  endtask

  task automatic run_list(input string name);
    start_list(name);
    finish_list(8 * list_beats + 10000);
  endtask

  task automatic run_slice(input string name, input int first, input int count);
    start_list_with(name, first, count, 1'b1, CTRL_START);
    finish_list(8 * list_beats + 10000);
  endtask

  // AXI_ERROR must rise within a few reads of one bad beat, and CLEAR must
  // take it away, so that each kind of bad beat is seen on its own.
  task automatic expect_axi_error(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 8) begin
        fail($sformatf("%s: STATUS.AXI_ERROR not set, STATUS reads %h", what, status));
        break;
      end
    end while (status[STATUS_AXI_ERROR] !== 1'b1);
  endtask

  task automatic wait_injected(input string what);
    longint deadline;
    deadline = cycle + 20000;
    while (inject_code != 2'd0 || inject_stray) begin
      @(negedge clk);
      if (cycle > deadline) begin
        stop_fail($sformatf("%s: no beat to carry it", what));
      end
    end
  endtask

  task automatic inject_response(input logic [1:0] code, input logic [3:0] id, input string what);
    logic [31:0] status;
    inject_id   = id;
    inject_code = code;
    wait_injected(what);
    expect_axi_error(what);
    reg_write(REG_CTRL, CTRL_CLEAR);
    reg_read(REG_STATUS, status);
    if (status[STATUS_AXI_ERROR] !== 1'b0 || status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %h after CLEAR", what, status));
    end
  endtask

  task automatic inject_stray_beat();
    inject_stray = 1'b1;
    wait_injected("beat of an unknown ID");
    expect_axi_error("beat of an unknown ID");
  endtask

  // Traffic settings
  task automatic traffic_fast();
    ar_ready_percent  = 100;
    r_valid_percent   = 100;
    latency_min       = 6;
    latency_max       = 6;
    switch_percent    = 0;
    pix_ready_percent = 100;
  endtask

  task automatic traffic_random(input int ar_percent, input int r_percent, input int pix_percent);
    ar_ready_percent  = ar_percent;
    r_valid_percent   = r_percent;
    latency_min       = 2;
    latency_max       = 40;
    switch_percent    = 25;
    pix_ready_percent = pix_percent;
  endtask

  task automatic wait_until(input string what, input int limit_cycles, ref int counter, input int target);
    longint deadline;
    deadline = cycle + 64'(limit_cycles);
    while (counter < target) begin
      @(negedge clk);
      if (cycle > deadline) begin
        stop_fail($sformatf("%s: %s did not reach %0d in %0d cycles", list_name, what, target,
                            limit_cycles));
      end
    end
  endtask

  // A tile read waiting for ARREADY for a few cycles
  task automatic wait_tile_read_pending();
    longint deadline;
    int     waiting;
    deadline = cycle + 20000;
    waiting  = 0;
    while (waiting < 4) begin
      @(negedge clk);
      waiting = (m_axi_arvalid === 1'b1 && m_axi_arid == 4'd1 && !m_axi_arready) ? waiting + 1 : 0;
      if (cycle > deadline) begin
        stop_fail("no tile read held pending");
      end
    end
  endtask

  // Reads STATUS until the core is out of reset. While the read master
  // still drains, every read must show CORE_RESET alone.
  task automatic expect_drain_status(input string what);
    logic [31:0] status;
    int          polls;
    int          drain_reads;
    polls       = 0;
    drain_reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (bursts_open > 0 || reset_ar_allowed) begin
        drain_reads++;
        if (status !== STATUS_IN_RESET) begin
          fail($sformatf("%s: STATUS reads %h while %0d bursts still drain", what, status, bursts_open));
        end
      end
      polls++;
      if (polls > 400) begin
        stop_fail($sformatf("%s: drain not finished after %0d STATUS reads", what, polls));
      end
    end while (status[STATUS_CORE_RESET] === 1'b1);
    $display("%s: %0d STATUS reads after rst_n rose, %0d of them during the drain", what, polls,
             drain_reads);
  endtask

  // Runs
  task automatic run_workload();
    int     first_block;
    int     last_block;
    int     window_beats;
    longint window_cycles;
    real    rate;
    string  periods;

    traffic_fast();
    latency_min = WORKLOAD_LATENCY;
    latency_max = WORKLOAD_LATENCY;
    run_list("workload");
    if (list_blocks < 4 || int'(case_config[10]) != list_blocks || list_beats != 256 * list_blocks) begin
      stop_fail("the workload needs four or more blocks, every one 32x32");
    end

    // The steady window runs from the first beat of block 2 to the first beat
    // of the last block. The output unit sends a block only once it is
    // complete, so the time between first beats is the render time of the
    // blocks between, with fill and fetch overlapped, and the first tile and
    // the last block's drain stay outside. A block completes with the latency
    // of its last pixels, 18 cycles more when its last rows cross a seam, so
    // both ends are blocks with a vertical edge (crossings in every row).
    // Blocks 2 and 7 of the workload case are two such blocks.
    first_block   = 2;
    last_block    = list_blocks - 1;
    window_beats  = block_end[last_block - 1] - block_end[first_block - 1];
    window_cycles = beat_cycle[block_end[last_block - 1]] - beat_cycle[block_end[first_block - 1]];
    rate = 17.0 * 4.0 * real'(window_beats) / real'(window_cycles);
    periods = "";
    for (int block = 1; block < list_blocks; block++) begin
      periods = $sformatf("%s %0d", periods,
                          beat_cycle[block_end[block - 1]] - beat_cycle[block == 1 ? 0 : block_end[block - 2]]);
    end
    $display("workload: cycles between first beats of blocks:%s", periods);
    $display("workload: %0d beats in %0d cycles from block %0d to block %0d", window_beats,
             window_cycles, first_block, last_block);
    $display("FIGURE cluster_pixels_per_17_clocks %0.3f", rate);
    $display("FIGURE seam_pixels_per_16 %0.3f", real'(case_config[9]) / 1000.0);
    $display("FIGURE steady_start_ns %0.1f", real'(beat_cycle[block_end[first_block - 1]]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(beat_cycle[block_end[last_block - 1]]) * period_ns);
    if (rate < CLUSTER_RATE_MIN) begin
      fail($sformatf("workload: %0.3f pixels per 17 clocks, the specification asks for %0.1f", rate,
                     CLUSTER_RATE_MIN));
    end
  endtask

  // The window list, with the pixel port letting out one block at a time.
  // Every pause outlasts the tile fetch and fill of a block, so the line
  // buffers and then every reorder window fill up. A block gives each
  // partition 49 rays, so the head of a full window is one entry further on
  // at each pause, and over 48 blocks every entry is the head once. The 130
  // empty descriptors after the blocks are rejected meanwhile.
  task automatic run_window();
    traffic_fast();
    pix_toggle_per_mille = 0;
    pix_ready_percent    = 0;
    start_list("window");
    for (int block = 0; block < list_blocks; block++) begin
      repeat (WINDOW_PAUSE) @(negedge clk);
      pix_ready_percent = 100;
      wait_until("beats", 4 * WINDOW_PAUSE, beats_seen, block_end[block]);
      pix_ready_percent = 0;
    end
    pix_ready_percent = 100;
    finish_list(8 * list_beats + 10000);
  endtask

  // Register map: masked fields, ignored address bits, unlisted addresses
  task automatic check_register_map();
    reg_write(REG_DESC_BASE, 32'hFFFF_FFFF);
    reg_file_expect(REG_DESC_BASE, 32'hFFFF_FFC0, "DESC_BASE bits 5:0");
    reg_write(REG_DESC_COUNT, 32'hFFFF_FFFF);
    reg_file_expect(REG_DESC_COUNT, 32'h0000_FFFF, "DESC_COUNT bits 31:16");
    reg_write(REG_DESC_BASE | 12'h3, 32'h1234_5678);
    reg_file_expect(REG_DESC_BASE, 32'h1234_5640, "DESC_BASE written with address bits 1:0 set");
    reg_file_expect(REG_DESC_BASE | 12'h2, 32'h1234_5640, "DESC_BASE read with address bits 1:0 set");
    reg_write(12'h024, 32'hFFFF_FFFF);
    reg_expect(12'h024, 32'd0, "unlisted address 024");
    reg_write(12'hFFC, 32'hA5A5_A5A5);
    reg_expect(12'hFFC, 32'd0, "unlisted address FFC");
    reg_expect(12'h800, 32'd0, "unlisted address 800");
    reg_file_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // rst_n alone with no burst in flight and no address waiting, after a list
  task automatic core_reset_idle();
    traffic_fast();
    repeat (40) @(negedge clk);
    if (bursts_open != 0 || m_axi_arvalid !== 1'b0) begin
      stop_fail($sformatf("read channel not idle after the list: %0d bursts, ARVALID %b", bursts_open,
                          m_axi_arvalid));
    end
    $display("core_reset_idle: RREADY %b before the reset", m_axi_rready);
    ready_rule_edges = 0;
    ready_high_edges = 0;
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    @(negedge clk);
    $display("core_reset_idle: RREADY high after %0d of the %0d edges at which it had to be low",
             ready_high_edges, ready_rule_edges);
    if (ready_rule_edges != CORE_RESET_MIN) begin
      fail($sformatf("core_reset_idle: RREADY checked after %0d edges of the reset, expected %0d",
                     ready_rule_edges, CORE_RESET_MIN));
    end
    wait_core_out_of_reset("core reset with the read channel idle");
  endtask

  // rst_n alone near the end of the only tile burst of a one-block list.
  // Read data come in every cycle, so the last RLAST is taken while rst_n is
  // still low and RREADY is checked low after several edges of the reset.
  task automatic core_reset_drain();
    traffic_fast();
    start_list_with("straddle", 0, 1, 1'b1, CTRL_START);
    wait_until("tile beats", 20000, tile_beats, 120);
    if (bursts_open != 1 || open_by_id[1] != 1 || m_axi_arvalid !== 1'b0) begin
      stop_fail($sformatf("not a single tile burst in flight: %0d bursts, %0d tile bursts, ARVALID %b",
                          bursts_open, open_by_id[1], m_axi_arvalid));
    end
    ready_rule_edges = 0;
    ready_high_edges = 0;
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    @(negedge clk);
    $display("core_reset_drain: last RLAST taken at edge %0d of the reset", drain_end_cycle - reset_first_cycle);
    $display("core_reset_drain: RREADY high after %0d of the %0d edges at which it had to be low",
             ready_high_edges, ready_rule_edges);
    if (bursts_open != 0 || ready_rule_edges < 4) begin
      fail($sformatf("core_reset_drain: %0d bursts left after the reset, RREADY checked after %0d edges",
                     bursts_open, ready_rule_edges));
    end
    wait_core_out_of_reset("core reset at the end of a tile burst");
    run_slice("straddle", 0, 1);
  endtask

  // rst_n alone in the only tile burst of a one-block list, with a beat of an
  // unknown ID and RLAST taken in the drain. Read data pause for that beat, so
  // that it comes between two beats of the tile burst. The master must drain
  // the tile burst to its own RLAST and leave no beat of it to the new list.
  task automatic core_reset_stray();
    int strays_before;

    traffic_fast();
    start_list_with("straddle", 0, 1, 1'b1, CTRL_START);
    wait_until("tile beats", 20000, tile_beats, 40);
    if (bursts_open != 1 || open_by_id[1] != 1 || m_axi_arvalid !== 1'b0) begin
      stop_fail($sformatf("not a single tile burst in flight: %0d bursts, %0d tile bursts, ARVALID %b",
                          bursts_open, open_by_id[1], m_axi_arvalid));
    end
    strays_before = stray_taken;
    fork
      core_reset_pulse(CORE_RESET_MIN, 1'b0);
      begin
        repeat (4) @(negedge clk);
        r_valid_percent = 0;
        inject_stray    = 1'b1;
        wait_injected("beat of an unknown ID in the drain");
        r_valid_percent = 100;
      end
    join
    expect_drain_status("core reset with a beat of an unknown ID in the drain");
    $display("core_reset_stray: beat of an unknown ID taken at edge %0d of the reset, tile RLAST at edge %0d",
             stray_cycle - reset_first_cycle, drain_end_cycle - reset_first_cycle);
    if (stray_taken != strays_before + 1 || stray_cycle >= drain_end_cycle) begin
      fail($sformatf("core_reset_stray: %0d beats of an unknown ID taken, the last at cycle %0d, tile RLAST at %0d",
                     stray_taken - strays_before, stray_cycle, drain_end_cycle));
    end
    wait_core_out_of_reset("core reset with a beat of an unknown ID in the drain");
    run_slice("straddle", 0, 1);
  endtask

  // Blocks four pixels wide at full rate with pix_ready high: the list, then
  // each block alone as a list of one, so that no block follows it
  task automatic narrow_blocks();
    int blocks;
    traffic_fast();
    run_list("narrow");
    blocks = list_count;
    for (int number = 0; number < blocks; number++) begin
      run_slice("narrow", number, 1);
    end
  endtask

  // Seed 2 gives long frame store latency and pix_ready low for stretches of
  // some hundred cycles, longer than a block, which fills both line buffers
  // and the partitions' reorder windows; seed 3 slow read data with frequent
  // switches between the two IDs' bursts.
  task automatic run_case(input string name);
    case (seed)
      2: begin
        traffic_random(50, 90, 100);
        latency_min = 40;
        latency_max = 200;
        pix_toggle_per_mille = 3;
      end
      3: begin
        traffic_random(90, 35, 90);
        switch_percent = 60;
      end
      default: traffic_random(70, 75, 70);
    endcase
    case (name)
      // The register map, then the list, then again by CLEAR and START in
      // one write, which must clear DESC_ERROR first. Then lists cut from
      // the case: one rejected descriptor alone, a list that ends with a
      // rejected one and one that starts with a rejected one. Last the
      // narrow list, with this traffic and then at full rate.
      "shapes": begin
        check_register_map();
        run_list(name);
        start_list_with(name, 0, -1, 1'b0, CTRL_START | CTRL_CLEAR);
        finish_list(8 * list_beats + 10000);
        reg_write(REG_CTRL, CTRL_CLEAR);
        reg_expect(REG_STATUS, 32'd0, "STATUS after CLEAR");
        run_slice(name, 2, 1);
        run_slice(name, 0, 9);
        run_slice(name, 4, 4);
        reg_write(REG_CTRL, CTRL_CLEAR);
        run_list("narrow");
        narrow_blocks();
      end

      // Error responses of each kind and a beat of an unknown ID, each of
      // which must set AXI_ERROR on its own; START while BUSY is ignored, and
      // the list keeps its base and count
      "seams": begin
        start_list(name);
        inject_response(2'b11, 4'd0, "DECERR on a descriptor beat");
        inject_response(2'b10, 4'd1, "SLVERR on a tile beat");
        inject_response(2'b01, 4'd1, "EXOKAY on a tile beat");
        wait_until("beats", 20000, beats_seen, 300);
        reg_write(REG_DESC_BASE, 32'h0001_0000);
        reg_write(REG_DESC_COUNT, 32'd3);
        reg_write(REG_CTRL, CTRL_START);
        reg_file_expect(REG_DESC_BASE, 32'h0001_0000, "DESC_BASE written while BUSY");
        inject_stray_beat();
        axi_error_expected = 1'b1;
        finish_list(8 * list_beats + 10000);
        axi_error_expected = 1'b0;
        reg_write(REG_CTRL, CTRL_CLEAR);
        reg_expect(REG_STATUS, 32'd0, "STATUS after CLEAR");
      end

      // The list, a list that starts at its second descriptor, and a list of
      // one block, whose BUSY must outlast the descriptor read
      "straddle": begin
        run_list(name);
        run_slice(name, 1, 2);
        run_slice(name, 0, 1);
      end

      default: run_list(name);
    endcase
    $display("frame store: %0d bursts returned out of order, %0d beats interleaved", reordered_bursts,
             interleaved_beats);
    if (seed == 2) begin
      run_window();
    end
  endtask

  // rst_n alone in mid tile burst and with a tile read pending, then a
  // register read in the first reg_clk cycle after it and a new list
  task automatic run_core_reset();
    logic [31:0] value;

    // After 40 beats of the first tile. The reset is long, so that STATUS
    // can be read and a START written while the core is in it.
    traffic_random(100, 60, 100);
    start_list("workload");
    wait_until("tile beats", 20000, tile_beats, 40);
    fork
      core_reset_pulse(300, 1'b0);
      begin
        repeat (12) @(negedge reg_clk);
        reg_expect(REG_STATUS, STATUS_IN_RESET, "STATUS in core reset");
        reg_read(REG_BEATS_OUT, value);
        if (value !== 32'd0 || reg_waited != REG_FILE_ACK_EDGE) begin
          fail($sformatf("core register in reset read %h after %0d cycles", value, reg_waited));
        end
        reg_write(REG_CTRL, CTRL_START);
        if (reg_waited != REG_FILE_ACK_EDGE) begin
          fail($sformatf("core register write in reset acknowledged after %0d cycles", reg_waited));
        end
      end
    join
    reg_read(REG_STATUS, value);
    if (value !== 32'd0 && value !== STATUS_IN_RESET) begin
      fail($sformatf("STATUS reads %h in the first cycle after core reset", value));
    end
    wait_core_out_of_reset("core reset in a tile burst");
    reg_expect(REG_STATUS, 32'd0, "START written in core reset is dropped");

    // With a tile read held at ARREADY low. The read master must keep it,
    // and the slow read data makes the drain outlast the reset.
    traffic_random(100, 40, 100);
    start_list("straddle");
    wait_until("tile reads", 20000, tile_reads, 1);
    hold_tile_reads = 1'b1;
    wait_tile_read_pending();
    fork
      begin
        repeat (CORE_RESET_MIN + 30) @(negedge clk);
        if (m_axi_arvalid !== 1'b1) begin
          fail("pending tile read withdrawn during core reset");
        end
        hold_tile_reads = 1'b0;
      end
    join_none
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    expect_drain_status("core reset with a read pending");
    wait_core_out_of_reset("core reset with a read pending");

    traffic_random(70, 70, 70);
    run_list("shapes");

    // Idle, at the end of a tile burst, and with a stray beat in the drain
    core_reset_idle();
    core_reset_drain();
    core_reset_stray();
  endtask

  // reg_rst_n alone in mid traffic, and in every cycle of a core register
  // read; the pixel stream goes on undisturbed
  task automatic run_reg_reset();
    logic [31:0] value;
    int          cut;
    traffic_random(80, 80, 60);
    start_list("workload");
    wait_until("beats", 20000, beats_seen, 64);
    reg_reset_pulse(REG_RESET_MIN);
    reg_access_now(1'b0, REG_ID, 32'd0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h in the first cycle after register reset", value));
    end
    reg_file_expect(REG_DESC_BASE, 32'd0, "DESC_BASE after register reset");
    reg_file_expect(REG_DESC_COUNT, 32'd0, "DESC_COUNT after register reset");

    // The aborted read is of STATUS, the next of BEATS_OUT, so that a late
    // answer to the first shows as a wrong count.
    cut = 0;
    for (int offset = 0; offset <= 16; offset++) begin
      bit acked;
      @(negedge reg_clk);
      reg_req  = 1'b1;
      reg_we   = 1'b0;
      reg_addr = REG_STATUS;
      acked    = 1'b0;
      for (int step = 0; step < offset; step++) begin
        @(posedge reg_clk);
        acked = acked || reg_ack === 1'b1;
        @(negedge reg_clk);
        if (acked) begin
          reg_req  = 1'b0;
          reg_addr = '0;
        end
      end
      cut       = cut + (acked ? 0 : 1);
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      reg_addr  = '0;
      repeat (REG_RESET_MIN) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_access_now(1'b0, REG_BEATS_OUT, 32'd0, value);
      if (int'(value) < reg_beats_at_request || int'(value) > reg_beats_at_ack) begin
        fail($sformatf("register reset %0d cycles into a read: BEATS_OUT then reads %0d, sink counted %0d to %0d",
                       offset, value, reg_beats_at_request, reg_beats_at_ack));
      end
      repeat (offset % 3) @(negedge reg_clk);
    end
    $display("register reset sweep: %0d of 17 reads cut before their acknowledge, at beat %0d of %0d",
             cut, beats_seen, list_beats);
    if (beats_seen >= list_beats) begin
      fail("the list ended before the register reset sweep");
    end
    finish_list(8 * list_beats + 10000);

    // DESC_COUNT is zero again, so START is ignored
    reg_write(REG_CTRL, CTRL_START);
    repeat (40) @(negedge reg_clk);
    reg_expect(REG_STATUS, 32'd0, "START with DESC_COUNT zero");
    run_list("shapes");
  endtask

  // Every reset at its minimum length
  task automatic all_resets_pulse(input string what);
    logic [31:0] value;
    fork
      core_reset_pulse(CORE_RESET_MIN, 1'b1);
      begin
        reg_reset_pulse(REG_RESET_MIN);
        reg_access_now(1'b0, REG_ID, 32'd0, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("%s: ID reads %h in the first cycle after register reset", what, value));
        end
      end
      begin
        tap_reset_pulse(TAP_RESET_MIN);
        tap_check_idcode({what, ", first TAP access"});
      end
    join
    wait_core_out_of_reset(what);
  endtask

  // A register read started at the current falling edge of reg_clk, which
  // a register reset may cut: acked is 1 with the read data once it is
  // acknowledged, or 0 if reg_rst_n fell first.
  task automatic reg_read_or_cut(input logic [11:0] address, output logic [31:0] read_data, output bit acked);
    int waited;
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = address;
    read_data = '0;
    acked     = 1'b0;
    waited    = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked     = 1'b1;
        read_data = reg_rdata;
        @(negedge reg_clk);
        reg_req  = 1'b0;
        reg_addr = '0;
        break;
      end
      if (!reg_rst_n) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        stop_fail($sformatf("register read at %03h not acknowledged in %0d reg_clk cycles", address, REG_TIMEOUT));
      end
    end
  endtask

  // Stops the pixel sink until a beat has waited at the port for 3 cycles
  task automatic hold_pixel_beat();
    longint deadline;
    int     held;
    pix_toggle_per_mille = 0;
    pix_ready_percent    = 0;
    deadline = cycle + 2000;
    held     = 0;
    while (held < 3) begin
      @(negedge clk);
      held = (pix_valid === 1'b1 && !pix_ready) ? held + 1 : 0;
      if (cycle > deadline) begin
        stop_fail("no pixel beat held at the port");
      end
    end
  endtask

  task automatic core_reset_in_list(input string what);
    logic [31:0] value;
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    reg_read(REG_STATUS, value);
    if (value !== 32'd0 && value !== STATUS_IN_RESET) begin
      fail($sformatf("%s: STATUS reads %h in the first cycle after core reset", what, value));
    end
    wait_core_out_of_reset(what);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit          together;
    bit          acked;
    int          in_reset;
    int          answered;
    int          cut;
    int          episodes;
    traffic_random(80, 80, 80);

    // reg_rst_n and trst_n alone in mid traffic
    start_list("seams");
    wait_until("beats", 20000, beats_seen, 40);
    reg_reset_pulse(REG_RESET_MIN);
    reg_access_now(1'b0, REG_ID, 32'd0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h in the first cycle after register reset", value));
    end
    for (int pulse = 0; pulse < 3; pulse++) begin
      tap_shift_ir(IR_BYPASS, "BYPASS before trst_n");
      repeat (pulse) @(negedge tck);
      tap_reset_pulse(TAP_RESET_MIN);
      tap_check_idcode("first TAP access after trst_n");
    end
    wait_until("beats", 20000, beats_seen, 700);
    reg_reset_pulse(REG_RESET_MIN);
    reg_access_now(1'b0, REG_DESC_COUNT, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("DESC_COUNT reads %h in the first cycle after register reset", value));
    end
    finish_list(8 * list_beats + 10000);

    // Resets in the cycles of a core register read, stepping by one clk
    // cycle over the request's crossing and by three over the rest of the
    // handshake: rst_n alone in the first run, every reset together, each at
    // its minimum, with another seed. The shapes list runs and has set
    // DESC_ERROR, so a read answered before the reset (BUSY and DESC_ERROR)
    // differs from one answered in it (CORE_RESET) or after it (zero), and a
    // late answer shows in the read that follows. A read that reg_rst_n
    // cuts is never acknowledged.
    together = seed != 1;
    in_reset = 0;
    answered = 0;
    cut      = 0;
    episodes = 0;
    for (int offset = 0; offset <= 45; offset += (offset < 10) ? 1 : 3) begin
      episodes++;
      start_list("shapes");
      do begin
        reg_read(REG_STATUS, value);
      end while (value[STATUS_DESC_ERROR] !== 1'b1 && value[STATUS_BUSY] === 1'b1);
      @(negedge reg_clk);
      fork
        begin
          reg_read_or_cut(REG_STATUS, value, acked);
          if (acked) begin
            if (value !== 32'h3 && value !== STATUS_IN_RESET && value !== 32'd0) begin
              fail($sformatf("%s %0d clk cycles into a read of STATUS: read %h",
                             string'(together ? "every reset" : "core reset"), offset, value));
            end
            in_reset = in_reset + (value === STATUS_IN_RESET ? 1 : 0);
            answered = answered + (value === 32'h3 ? 1 : 0);
          end else begin
            cut++;
          end
        end
        begin
          repeat (offset) @(negedge clk);
          if (together) begin
            all_resets_pulse($sformatf("every reset %0d clk cycles into a register read", offset));
          end else begin
            core_reset_pulse(CORE_RESET_MIN, 1'b0);
          end
        end
      join
      if (!together) begin
        reg_read(REG_STATUS, value);
        if (value !== 32'd0 && value !== STATUS_IN_RESET) begin
          fail($sformatf("core reset %0d clk cycles into a read: the next STATUS read gives %h", offset, value));
        end
        wait_core_out_of_reset($sformatf("core reset %0d clk cycles into a register read", offset));
      end
    end
    $display("%s sweep: of %0d reads of STATUS, %0d answered before the reset, %0d in it, %0d after it, %0d cut",
             string'(together ? "every reset" : "core reset"), episodes, answered, in_reset,
             episodes - answered - in_reset - cut, cut);

    // rst_n alone at a descriptor read, in a tile burst and among the beats
    start_list("straddle");
    wait_until("descriptor reads", 20000, desc_reads, 1);
    core_reset_in_list("core reset at the first descriptor read");
    start_list("straddle");
    wait_until("tile beats", 20000, tile_beats, 64);
    core_reset_in_list("core reset in a tile burst");
    start_list("straddle");
    wait_until("beats", 20000, beats_seen, 100);
    hold_pixel_beat();
    core_reset_in_list("core reset with a beat held at the pixel port");
    pix_ready_percent = 80;

    // All resets together
    start_list("straddle");
    wait_until("tile beats", 20000, tile_beats, 20);
    all_resets_pulse("all resets in a tile burst");
    start_list("straddle");
    wait_until("beats", 20000, beats_seen, 200);
    all_resets_pulse("all resets among the pixel beats");
    all_resets_pulse("all resets while idle");

    run_list("straddle");
  endtask

  // Power-up at the minimum reset lengths from the start state that the
  // simulator gives, then every reset together after a list. The random
  // start runs of the sign-off configuration draw that state at random.
  logic [63:0] start_word;

  task automatic run_power_up();
    $display("power_up: a bench word reads %h from the start state", start_word);
    traffic_random(80, 80, 80);
    run_slice("straddle", 0, 1);
    all_resets_pulse("every reset after the first list");
    run_slice("straddle", 2, 1);
  endtask

  // TAP: trst_n, IDCODE, BYPASS, unknown codes, five ones, while a list
  // runs; then SCAN left by TAP reset and the core reset after it
  task automatic tap_sequence();
    logic [3:0] unknown [6] = '{4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1001, 4'b1110};

    tap_reset_pulse(TAP_RESET_MIN);
    tap_check_idcode("IDCODE after trst_n");
    tap_shift_ir(IR_BYPASS, "BYPASS");
    tap_check_bypass("BYPASS");
    tap_shift_ir(IR_IDCODE, "IDCODE");
    tap_check_idcode("IDCODE instruction");
    foreach (unknown[index]) begin
      tap_shift_ir(unknown[index], $sformatf("code %b", unknown[index]));
      tap_check_bypass($sformatf("code %b", unknown[index]));
    end

    // Five ones from Run-Test/Idle, Shift-DR, Pause-DR and Shift-IR. Only
    // zeros are shifted into the instruction register, so the Update-IR on
    // the way out loads a bypass code and never SCAN.
    tap_shift_ir(IR_BYPASS, "BYPASS before five ones");
    tap_reset_by_tms();
    tap_check_idcode("five ones from Run-Test/Idle");
    tap_shift_ir(IR_BYPASS, "BYPASS before five ones");
    tap_moves(5, 16'b00001);
    tap_reset_by_tms();
    tap_check_idcode("five ones from Shift-DR");
    tap_shift_ir(IR_BYPASS, "BYPASS before five ones");
    tap_moves(5, 16'b00101);
    tap_reset_by_tms();
    tap_check_idcode("five ones from Pause-DR");
    tap_shift_ir(IR_BYPASS, "BYPASS before five ones");
    tap_moves(6, 16'b000011);
    tap_reset_by_tms();
    tap_check_idcode("five ones from Shift-IR");
  endtask

  // A register read in capture mode, where the register file runs on the
  // capture tap of tck
  task automatic reg_read_on_tck(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge tck);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    waited   = 0;
    do begin
      @(posedge tck);
      waited++;
      if (waited > REG_TIMEOUT) begin
        stop_fail($sformatf("capture mode: register read at %03h not acknowledged", address));
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge tck);
    reg_req  = 1'b0;
    reg_addr = '0;
  endtask

  // In capture mode each reset pin acts at once, past its synchronizer, so
  // that capture sees a reset that the tester controls. reg_rst_n clears
  // DESC_BASE, and rst_n alone puts the core in reset, which STATUS shows.
  task automatic capture_resets();
    logic [31:0] value;
    reg_read_on_tck(REG_DESC_BASE, value);
    if (value !== CAPTURE_BASE) begin
      fail($sformatf("capture mode: DESC_BASE reads %h, expected %h", value, CAPTURE_BASE));
    end
    @(negedge tck);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_MIN) @(negedge tck);
    reg_rst_n = 1'b1;
    reg_read_on_tck(REG_DESC_BASE, value);
    if (value !== 32'd0) begin
      fail($sformatf("capture mode: DESC_BASE reads %h after reg_rst_n", value));
    end
    @(negedge tck);
    rst_n = 1'b0;
    repeat (4) @(negedge tck);
    reg_read_on_tck(REG_STATUS, value);
    if (value !== STATUS_IN_RESET) begin
      fail($sformatf("capture mode: STATUS reads %h with rst_n low", value));
    end
    repeat (CORE_RESET_MIN) @(negedge tck);
    rst_n = 1'b1;
  endtask

  task automatic run_tap();
    traffic_random(80, 80, 70);
    start_list("workload");
    tap_sequence();
    if (beats_seen >= list_beats) begin
      fail("the list ended before the TAP sequence");
    end
    finish_list(8 * list_beats + 10000);

    // The instruction register's length, then trst_n with 13 bits of IDCODE
    // shifted out and with three bits of the SCAN code shifted in. Neither
    // may leave test_mode set, which the pass-through check would show.
    tap_check_ir_length();
    tap_check_bypass("BYPASS after an 8-bit instruction shift");
    tap_reset_in_shift(1'b0, 13);
    tap_reset_in_shift(1'b1, 3);

    // SCAN, left once by five ones and once by trst_n
    reg_write(REG_DESC_BASE, CAPTURE_BASE);
    for (int pass = 0; pass < 2; pass++) begin
      test_window = 1'b1;
      tap_shift_ir(IR_SCAN, "SCAN");
      tap_check_bypass("SCAN data register");
      pt_tck_checked = 0;
      pt_on_tck      = 1'b1;
      repeat (24) @(negedge tck);
      pt_on_tck      = 1'b0;
      if (pt_tck_checked < 16) begin
        fail($sformatf("capture mode: pt_out checked in only %0d tck cycles", pt_tck_checked));
      end
      if (pass == 0) begin
        capture_resets();
      end
      if (pass == 0) begin
        tap_reset_by_tms();
      end else begin
        tap_reset_pulse(TAP_RESET_MIN);
      end
      tap_check_idcode("after leaving SCAN");
      fork
        core_reset_pulse(CORE_RESET_MIN, 1'b1);
        reg_reset_pulse(REG_RESET_MIN);
      join
      test_window = 1'b0;
      wait_core_out_of_reset("core reset after test mode");
      run_list("shapes");
    end
  endtask

  // Sequencer
  initial begin
    longint cycle_limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      stop_fail("no +test given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases/top";
    end
    axi_random = axi_random ^ 64'(seed);
    pix_random = pix_random ^ (64'(seed) << 17);
    pt_random  = pt_random ^ (64'(seed) << 33);
    load_frame_store();

    case (test_name)
      "seams": cycle_limit = (seed == 2) ? 45000 : 20000;
      "resets": cycle_limit = 60000;
      "tap": cycle_limit = 30000;
      "reg_reset": cycle_limit = 25000;
      "shapes": cycle_limit = 60000;
      default: cycle_limit = 20000;
    endcase
    fork
      begin
        while (cycle < cycle_limit) begin
          @(negedge clk);
        end
        stop_fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      end
    join_none

    $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns, tck %0.1f ns", test_name, seed,
             period_ns, REG_PERIOD_NS, TCK_PERIOD_NS);
    if (test_name == "resets" || test_name == "core_reset" || test_name == "power_up") begin
      power_up(CORE_RESET_MIN, REG_RESET_MIN, TAP_RESET_MIN);
    end else begin
      power_up(CORE_RESET_MIN + 4, REG_RESET_MIN + 2, TAP_RESET_MIN + 1);
    end
    case (test_name)
      "workload": run_workload();
      "seams", "shapes", "straddle", "random": run_case(test_name);
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "resets": run_resets();
      "tap": run_tap();
      "power_up": run_power_up();
      default: stop_fail({"unknown run ", test_name});
    endcase

    repeat (20) @(negedge clk);
    if (error_count != 0) begin
      finish_fail();
    end
    $display("run %s: %0d cycles of clk", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
