// Unit bench of the AXI read master: beats and bursts in operation, and the
// drain of a core reset, with RREADY checked at every edge in reset
`timescale 1ns / 1ps
module eac_axi_read_tb;
  import eac_unit_pkg::*;

  localparam realtime CLK_PERIOD  = 1ns;
  localparam int      SHOWN_FAILS = 20;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         request_valid = 1'b0;
  logic         request_ready;
  logic         request_tile = 1'b0;
  logic [31:0]  request_address = '0;
  logic         beat_valid;
  logic         beat_ready = 1'b1;
  logic         beat_tile;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         in_reset;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic [3:0]   arid;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [255:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic [3:0]   rid = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;

  eac_axi_read dut (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_enable     (1'b0),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_tile    (request_tile),
    .request_address (request_address),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_tile       (beat_tile),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .in_reset        (in_reset),
    .m_axi_araddr    (araddr),
    .m_axi_arlen     (arlen),
    .m_axi_arsize    (arsize),
    .m_axi_arburst   (arburst),
    .m_axi_arid      (arid),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (arready),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (rresp),
    .m_axi_rid       (rid),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (rready)
  );

  check_count counts = new("eac_axi_read_tb", 1'b1);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1ms;
    $display("eac_axi_read_tb: watchdog expired");
    $fatal(1, "watchdog");
  end

  // Only the first failures are printed, the rest are counted
  function automatic void expect_that(input logic condition, input string what);
    if (condition === 1'b1) begin
      counts.passed++;
    end else if (counts.failed < SHOWN_FAILS) begin
      counts.check(1'b0, what);
    end else begin
      counts.failed++;
    end
  endfunction

  // Port monitor
  // Bursts are counted from their accepted address to the RLAST taken at the
  // port. From the first edge at which the core reset is low, RREADY must be
  // high exactly while a burst is owed RLAST or ARVALID is pending, since the
  // drain empties its skid at once. No address may rise in reset, and the
  // payload must hold while ARVALID is high.
  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [3:0]  id;
  } address_t;

  address_t issued[$];
  int       owed;
  int       beats_forwarded;
  logic     arvalid_before;
  address_t payload_before;

  always @(posedge clk) begin
    automatic address_t payload = '{araddr, arlen, arid};
    automatic int       owed_after = owed;
    if (arvalid && arready) begin
      owed_after++;
      issued.push_back(payload);
    end
    if (rvalid && rready && rlast && (rid == 4'd0 || rid == 4'd1)) begin
      owed_after--;
    end
    if (axi_rst_n && arvalid_before) begin
      expect_that(payload == payload_before, "AR payload changed while ARVALID was high");
    end
    if (beat_valid && beat_ready) begin
      beats_forwarded++;
    end
    owed           <= owed_after;
    arvalid_before <= arvalid && !arready;
    payload_before <= payload;
  end

  // Sampled just after each edge, so the registers show that edge's result
  logic in_core_reset = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (in_core_reset && axi_rst_n) begin
      expect_that(rready == (owed != 0 || arvalid),
                  $sformatf("RREADY %0d in reset with %0d bursts owed RLAST, ARVALID %0d", rready, owed, arvalid));
      expect_that(!beat_valid, "beat passed to the core in reset");
    end
  end

  // Address rises in reset
  logic arvalid_last = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (in_core_reset && arvalid && !arvalid_last && axi_rst_n) begin
      expect_that(1'b0, "ARVALID rose in reset");
    end
    arvalid_last = arvalid;
  end

  // A beat is taken at an edge if RREADY was high before it
  logic rready_taken;

  always @(posedge clk) begin
    rready_taken <= rready;
  end

  // Drivers change on the falling edge
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    core_rst_n = 1'b0;
    #0.2;
    in_core_reset = 1'b1;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    for (int cycle = 0; cycle < 50 && in_reset; cycle++) begin
      @(negedge clk);
    end
    expect_that(!in_reset, "master still in reset after its drain");
  endtask

  // One request through the AR register, accepted after a delay
  task automatic send_request(input logic tile, input logic [31:0] address, input int accept_delay);
    @(negedge clk);
    request_valid   = 1'b1;
    request_tile    = tile;
    request_address = address;
    do begin
      @(negedge clk);
    end while (!arvalid);
    request_valid   = 1'b0;
    request_address = 32'hdead_beef;
    expect_that(araddr == {address[31:6], 6'd0} && arlen == (tile ? 8'd127 : 8'd1) && arid == {3'd0, tile},
                $sformatf("AR payload %h/%0d/%0d for request %h", araddr, arlen, arid, address));
    wait_cycles(accept_delay);
    arready = 1'b1;
    @(negedge clk);
    arready = 1'b0;
  endtask

  // Beats of one burst, with gaps; a beat waits for RREADY
  task automatic send_beats(input logic [3:0] id, input int beats, input logic last_at_end);
    for (int beat = 0; beat < beats; beat++) begin
      rvalid = 1'b1;
      rid    = id;
      rlast  = last_at_end && (beat == beats - 1);
      rdata  = {8{$urandom()}};
      do begin
        @(posedge clk);
        #0.05;
      end while (!rready_taken);
      @(negedge clk);
      rvalid = 1'b0;
      rlast  = 1'b0;
      if ($urandom_range(3) == 0) begin
        wait_cycles(1);
      end
    end
  endtask

  initial begin
    wait_cycles(4);
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(4);

    // Operation: a descriptor and a tile, every beat passed on
    beats_forwarded = 0;
    send_request(1'b0, 32'h0001_2340, 0);
    send_beats(4'd0, 2, 1'b1);
    send_request(1'b1, 32'h0004_5000, 2);
    send_beats(4'd1, 128, 1'b1);
    wait_cycles(4);
    expect_that(beats_forwarded == 130, $sformatf("%0d of 130 beats passed on", beats_forwarded));

    // Reset with nothing in flight
    core_reset_begin();
    wait_cycles(16);
    core_reset_end();

    // Reset during a tile burst
    send_request(1'b1, 32'h0010_0000, 0);
    send_beats(4'd1, 40, 1'b0);
    core_reset_begin();
    send_beats(4'd1, 88, 1'b1);
    wait_cycles(8);
    core_reset_end();

    // Reset with ARVALID pending, then its burst
    @(negedge clk);
    request_valid   = 1'b1;
    request_tile    = 1'b1;
    request_address = 32'h0020_0000;
    do begin
      @(negedge clk);
    end while (!arvalid);
    request_valid = 1'b0;
    core_reset_begin();
    wait_cycles(6);
    arready = 1'b1;
    @(negedge clk);
    arready = 1'b0;
    wait_cycles(3);
    send_beats(4'd1, 128, 1'b1);
    wait_cycles(8);
    core_reset_end();

    // Reset with a descriptor and a tile in flight, and an RLAST of an
    // unknown ID among their beats
    send_request(1'b0, 32'h0030_0040, 0);
    send_request(1'b1, 32'h0031_0000, 0);
    core_reset_begin();
    send_beats(4'd1, 60, 1'b0);
    send_beats(4'd5, 1, 1'b1);
    send_beats(4'd0, 2, 1'b1);
    send_beats(4'd1, 68, 1'b1);
    wait_cycles(8);
    core_reset_end();

    // A request in the first cycle after the reset
    send_request(1'b0, 32'h0040_0080, 0);
    send_beats(4'd0, 2, 1'b1);
    wait_cycles(4);

    expect_that(issued.size() == 7, $sformatf("%0d of 7 addresses issued", issued.size()));
    counts.finish();
    $finish;
  end

endmodule
