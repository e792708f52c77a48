// Unit bench of the fill drops: per-partition scoreboards against a model of
// the drop buffers, random and directed ready patterns, rate and resets
`timescale 1ns / 1ps
module eac_fill_drops_tb;
  import eac_unit_pkg::*;

  localparam realtime CLK_PERIOD  = 1ns;
  localparam int      SHOWN_FAILS = 20;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_enable = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [255:0]      in_data = '0;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready = '0;
  logic [3:0][255:0] out_data;

  eac_fill_drops dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  check_count counts = new("eac_fill_drops_tb", 1'b1);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #2ms;
    $display("eac_fill_drops_tb: watchdog expired");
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

  // Reference model
  // Each partition sees the pushed beats in order. A drop holds at most two
  // of them, its head and the shared tail, and the streamer's ready is a
  // register that is high after a cycle in which no drop was left holding two.
  logic [255:0] beats[$];
  int           beat_base;
  int           pushed;
  int           delivered[4];
  logic         model_ready;
  logic         reset_seen = 1'b0;
  logic [3:0]   was_stalled;
  logic [255:0] stalled_data[4];

  // Totals over the whole run, across resets
  longint total_pushed = 0;
  longint total_delivered[4] = '{0, 0, 0, 0};
  longint total_discarded[4] = '{0, 0, 0, 0};
  int     resets = 0;
  logic   in_reset = 1'b1;
  int     max_lead = 0;

  // Per-window figures for the rate checks
  int window_pushes;
  int window_takes[4];

  task automatic model_clear();
    beats.delete();
    beat_base = 0;
    pushed = 0;
    delivered = '{0, 0, 0, 0};
    model_ready = 1'b0;
    was_stalled = '0;
  endtask

  function automatic int outstanding(input int k);
    return pushed - delivered[k];
  endfunction

  // Compare what the drops show ahead of an edge, then apply the edge
  task automatic observe();
    logic       push;
    logic [3:0] take;
    int         lowest;
    int         lead;

    if (!reset_seen) begin
      if (!rst_n) begin
        reset_seen = 1'b1;
        model_clear();
      end
      return;
    end

    for (int k = 0; k < 4; k++) begin
      expect_that(out_valid[k] == (outstanding(k) > 0),
                  $sformatf("u_part%0d valid %0b, model holds %0d beats", k, out_valid[k], outstanding(k)));
      if (out_valid[k] && outstanding(k) > 0) begin
        expect_that(out_data[k] == beats[delivered[k] - beat_base],
                    $sformatf("u_part%0d offers %h, beat %0d is %h", k, out_data[k][31:0], delivered[k],
                              beats[delivered[k] - beat_base][31:0]));
      end
      if (was_stalled[k]) begin
        expect_that(out_valid[k] && out_data[k] == stalled_data[k],
                    $sformatf("u_part%0d dropped or changed a beat that it had not taken", k));
      end
    end
    expect_that(in_ready == model_ready, $sformatf("in_ready %0b, model %0b", in_ready, model_ready));

    if (!rst_n) begin
      resets += in_reset ? 0 : 1;
      in_reset = 1'b1;
      for (int k = 0; k < 4; k++) begin
        total_discarded[k] += longint'(outstanding(k));
      end
      model_clear();
      return;
    end

    in_reset = 1'b0;
    push = in_valid && in_ready;
    take = out_valid & out_ready;
    was_stalled = out_valid & ~out_ready;
    for (int k = 0; k < 4; k++) begin
      stalled_data[k] = out_data[k];
    end

    if (push) begin
      beats.push_back(in_data);
      pushed++;
      total_pushed++;
      window_pushes++;
    end
    for (int k = 0; k < 4; k++) begin
      if (take[k]) begin
        expect_that(delivered[k] < pushed, $sformatf("u_part%0d takes a beat that was never pushed", k));
        delivered[k]++;
        total_delivered[k]++;
        window_takes[k]++;
      end
    end

    lowest = delivered[0];
    model_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      expect_that(outstanding(k) <= 2, $sformatf("u_part%0d is %0d beats behind the push", k, outstanding(k)));
      lowest = (delivered[k] < lowest) ? delivered[k] : lowest;
      if (outstanding(k) > 1) begin
        model_ready = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      lead = delivered[k] - lowest;
      max_lead = (lead > max_lead) ? lead : max_lead;
    end
    while (beat_base < lowest) begin
      void'(beats.pop_front());
      beat_base++;
    end
  endtask

  // Stimulus
  // Inputs change 100 ps after the rising edge, and the drops are compared
  // 600 ps later, ahead of the next edge.
  typedef enum {READY_RANDOM, READY_TOGGLE, READY_BURSTS} ready_mode_t;

  int          valid_percent = 100;
  ready_mode_t ready_mode[4];
  int          ready_percent[4];
  int          flip_percent[4];
  logic [3:0]  ready_force_low = '0;
  logic        source_holding = 1'b0;
  int unsigned serial = 0;
  int          reset_per_mille = 0;
  int          reset_left = 0;

  function automatic logic [255:0] random_beat(input int unsigned number);
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = $urandom();
    end
    beat[31:0] = number;
    return beat;
  endfunction

  task automatic drive();
    if (!source_holding && $urandom_range(1, 100) <= valid_percent) begin
      source_holding = 1'b1;
      serial++;
      in_data = random_beat(serial);
    end else if (!source_holding) begin
      in_data = random_beat(32'hdead_0000);
    end
    in_valid = source_holding;

    for (int k = 0; k < 4; k++) begin
      case (ready_mode[k])
        READY_RANDOM: out_ready[k] = ($urandom_range(1, 100) <= ready_percent[k]);
        READY_TOGGLE: out_ready[k] = !out_ready[k];
        READY_BURSTS: if ($urandom_range(1, 100) <= flip_percent[k]) out_ready[k] = !out_ready[k];
      endcase
    end
    out_ready = out_ready & ~ready_force_low;

    if (reset_left == 0 && reset_per_mille > 0 && $urandom_range(1, 1000) <= reset_per_mille) begin
      reset_left = $urandom_range(1, 4);
    end
    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
    end
  endtask

  task automatic step();
    #600ps;
    observe();
    if (!rst_n || (in_valid && in_ready)) begin
      source_holding = 1'b0;
    end
    @(posedge clk);
    #100ps;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      drive();
      step();
    end
  endtask

  task automatic set_ready_all(input ready_mode_t mode, input int percent);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = mode;
      ready_percent[k] = percent;
      flip_percent[k] = percent;
    end
  endtask

  task automatic hold_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      in_valid = 1'($urandom_range(0, 1));
      in_data = random_beat(32'hdead_0001);
      out_ready = 4'($urandom_range(0, 15));
      step();
      // No transfer while in reset
      expect_that(!in_ready && out_valid == 4'h0, "in_ready or out_valid high after an edge in reset");
    end
    source_holding = 1'b0;
    rst_n = 1'b1;
  endtask

  // Empty every drop with the source idle, then compare the counts
  task automatic drain(input string test_name);
    int guard = 0;
    valid_percent = 0;
    reset_per_mille = 0;
    ready_force_low = '0;
    set_ready_all(READY_RANDOM, 100);
    while (source_holding || pushed != delivered[0] || pushed != delivered[1] ||
           pushed != delivered[2] || pushed != delivered[3]) begin
      run(1);
      guard++;
      if (guard > 100) begin
        expect_that(1'b0, $sformatf("%s: drops not empty 100 cycles after the source stopped", test_name));
        break;
      end
    end
    run(4);
    expect_that(out_valid == 4'h0 && in_ready, $sformatf("%s: drops not idle after the drain", test_name));
    $display("%s: pushed %0d, taken %0d %0d %0d %0d", test_name, pushed,
             delivered[0], delivered[1], delivered[2], delivered[3]);
  endtask

  task automatic restart();
    ready_force_low = '0;
    reset_per_mille = 0;
    hold_reset(2);
  endtask

  function automatic void window_open();
    window_pushes = 0;
    window_takes = '{0, 0, 0, 0};
  endfunction

  // Directed cases
  task automatic test_full_rate();
    restart();
    valid_percent = 100;
    set_ready_all(READY_RANDOM, 100);
    run(4);
    window_open();
    run(2000);
    expect_that(window_pushes == 2000, $sformatf("full_rate: %0d beats pushed in 2000 cycles", window_pushes));
    for (int k = 0; k < 4; k++) begin
      expect_that(window_takes[k] == 2000, $sformatf("full_rate: u_part%0d took %0d beats in 2000 cycles",
                                                     k, window_takes[k]));
    end
    $display("full_rate: %0d beats in 2000 cycles, taken %0d %0d %0d %0d", window_pushes,
             window_takes[0], window_takes[1], window_takes[2], window_takes[3]);
    drain("full_rate");
  endtask

  // A stall of L cycles by partitions whose heads hold a beat costs the
  // streamer exactly L cycles
  task automatic stall_cost(input logic [3:0] stalled, input int length);
    run(10);
    window_open();
    run(10);
    ready_force_low = stalled;
    run(length);
    ready_force_low = '0;
    run(40 - length);
    expect_that(window_pushes == 50 - length,
                $sformatf("stall of %0d cycles on %b: %0d beats in 50 cycles, %0d expected",
                          length, stalled, window_pushes, 50 - length));
    $display("stall_cost: %0d-cycle stall of %b costs %0d cycles", length, stalled, 50 - window_pushes);
  endtask

  task automatic test_stall_cost();
    int lengths[3] = '{2, 5, 17};
    restart();
    valid_percent = 100;
    set_ready_all(READY_RANDOM, 100);
    for (int k = 0; k < 4; k++) begin
      stall_cost(4'(1 << k), 1);
    end
    stall_cost(4'hf, 1);
    stall_cost(4'b0101, 1);
    foreach (lengths[i]) begin
      stall_cost(4'b1000, lengths[i]);
    end
    drain("stall_cost");
  endtask

  // One partition not ready for hundreds of cycles
  task automatic test_long_stall();
    int lead;
    restart();
    valid_percent = 100;
    set_ready_all(READY_RANDOM, 100);
    for (int k = 0; k < 4; k++) begin
      run(20);
      window_open();
      ready_force_low = 4'(1 << k);
      run(300);
      expect_that(window_pushes <= 2 && window_takes[k] == 0,
                  $sformatf("long_stall: %0d beats pushed while u_part%0d was stalled", window_pushes, k));
      for (int other = 0; other < 4; other++) begin
        lead = delivered[other] - delivered[k];
        expect_that(lead <= 2, $sformatf("long_stall: u_part%0d %0d beats ahead of u_part%0d", other, lead, k));
      end
      ready_force_low = '0;
      run(20);
    end
    drain("long_stall");
  endtask

  task automatic test_toggle(input string test_name, input logic [3:0] phase);
    restart();
    valid_percent = 100;
    set_ready_all(READY_TOGGLE, 0);
    out_ready = phase;
    window_open();
    run(1000);
    $display("%s: %0d beats in 1000 cycles", test_name, window_pushes);
    expect_that(window_pushes > 0, $sformatf("%s: no beat pushed", test_name));
    drain(test_name);
  endtask

  // A one-cycle reset while a drop holds a beat in the tail, then traffic at
  // once: no beat from before the reset may come out
  task automatic test_reset_pending();
    restart();
    valid_percent = 100;
    set_ready_all(READY_RANDOM, 100);
    for (int k = 0; k < 4; k++) begin
      run(10);
      ready_force_low = 4'(1 << k);
      run(5);
      expect_that(!in_ready, "reset_pending: no drop pending before the reset");
      ready_force_low = '0;
      hold_reset(1);
      expect_that(!in_ready, "reset_pending: in_ready high in the first cycle after reset");
      run(30);
    end
    hold_reset(16);
    run(30);
    drain("reset_pending");
  endtask

  // A one-cycle reset in each of the first cycles of traffic
  task automatic test_reset_sweep();
    restart();
    for (int offset = 0; offset < 12; offset++) begin
      valid_percent = 70;
      set_ready_all(READY_RANDOM, 60);
      run(offset);
      hold_reset(1);
      run(20);
    end
    drain("reset_sweep");
  endtask

  // Random valid and ready patterns, with random resets in the last ones
  task automatic test_random();
    int valid_choices[4] = '{20, 50, 90, 100};
    int ready_choices[3] = '{10, 50, 90};
    restart();
    foreach (valid_choices[v]) begin
      foreach (ready_choices[r]) begin
        valid_percent = valid_choices[v];
        for (int k = 0; k < 4; k++) begin
          ready_mode[k] = READY_RANDOM;
          ready_percent[k] = (k == (v + r) % 4) ? ready_choices[r] : 100 - ready_choices[r] / 2;
        end
        run(1000);
      end
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = READY_BURSTS;
        flip_percent[k] = (k + 1) * 2;
      end
      run(2000);
    end
    drain("random");

    restart();
    reset_per_mille = 5;
    valid_percent = 80;
    set_ready_all(READY_RANDOM, 70);
    run(3000);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_BURSTS;
      flip_percent[k] = 1 + k * 3;
    end
    run(3000);
    drain("random_resets");
  endtask

  initial begin
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_percent[k] = 100;
      flip_percent[k] = 0;
    end
    #100ps;
    hold_reset(3);
    expect_that(reset_seen, "bench never saw the reset");

    test_full_rate();
    test_stall_cost();
    test_long_stall();
    test_toggle("toggle_in_phase", 4'b1111);
    test_toggle("toggle_alternate", 4'b0101);
    test_toggle("toggle_staggered", 4'b0011);
    test_reset_pending();
    test_reset_sweep();
    test_random();

    // Every pushed beat was taken once by each partition or cleared by a reset
    for (int k = 0; k < 4; k++) begin
      expect_that(total_delivered[k] + total_discarded[k] == total_pushed,
                  $sformatf("u_part%0d took %0d beats and lost %0d to resets of %0d pushed", k,
                            total_delivered[k], total_discarded[k], total_pushed));
      $display("u_part%0d: %0d beats taken, %0d cleared by resets, of %0d pushed", k,
               total_delivered[k], total_discarded[k], total_pushed);
    end
    $display("%0d resets, largest lead of one partition over another %0d beats", resets, max_lead);
    counts.finish();
    $finish;
  end

endmodule
