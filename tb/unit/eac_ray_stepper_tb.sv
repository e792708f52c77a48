// Unit bench of the ray stepper: every ray of each partition against a model
// of the block's pixels, for every width and height, with random stalls
`timescale 1ns / 1ps
module eac_ray_stepper_tb;
  import eac_unit_pkg::*;

  localparam realtime CLK_PERIOD  = 1ns;
  localparam int      SHOWN_FAILS = 20;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_enable = 1'b0;
  logic             block_ready;
  logic             block_load;
  logic [215:0]     block_basis = '0;
  logic [2:0]       block_last_column = '0;
  logic [7:0]       block_last_word = '0;
  logic [1:0]       block_seq = '0;
  logic [3:0]       ray_valid;
  logic [3:0]       ray_ready = '0;
  logic [3:0][63:0] ray_data;
  logic             offer = 1'b0;

  assign block_load = offer && block_ready;

  eac_ray_stepper dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .block_ready       (block_ready),
    .block_load        (block_load),
    .block_basis       (block_basis),
    .block_last_column (block_last_column),
    .block_last_word   (block_last_word),
    .block_seq         (block_seq),
    .ray_valid         (ray_valid),
    .ray_ready         (ray_ready),
    .ray_data          (ray_data)
  );

  check_count counts = new("eac_ray_stepper_tb", 1'b1);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #5ms;
    $display("eac_ray_stepper_tb: watchdog expired");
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
  // Pixel (x, y) has direction d0 + x du + y dv and goes to partition
  // (x + r(y)) mod 4, where r(y) is y mod 4 with its two bits swapped. Each
  // partition takes its pixels row by row, left to right.
  logic [63:0] expected[4][$];

  function automatic logic [23:0] axis(input logic [71:0] vector, input int index);
    return vector[24*index +: 24];
  endfunction

  function automatic void add_block(input logic [215:0] basis, input int width, input int height,
                                    input logic [1:0] seq);
    int          words;
    int          rotate;
    int          part;
    int          word;
    logic [71:0] direction;
    words = (width / 4) * height;
    for (int y = 0; y < height; y++) begin
      rotate = ((y & 1) << 1) | ((y >> 1) & 1);
      for (int x = 0; x < width; x++) begin
        part = (x + rotate) % 4;
        word = y * (width / 4) + x / 4;
        for (int a = 0; a < 3; a++) begin
          direction[24*a +: 24] = axis(basis[71:0], a) + 24'(x) * axis(basis[143:72], a)
                                  + 24'(y) * axis(basis[215:144], a);
        end
        expected[part].push_back({1'b0, word == words - 1, word == 0, seq, 8'(word),
                                  direction[71:55], direction[47:31], direction[23:7]});
      end
    end
  endfunction

  // Ray ports, each ready high in ready_percent of the cycles
  int rays_seen;
  int ready_percent = 100;
  int ready_percent_list[3] = '{100, 70, 30};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (ray_valid[k] && ray_ready[k]) begin
          rays_seen++;
          if (expected[k].size() == 0) begin
            expect_that(1'b0, $sformatf("partition %0d: ray %h with none expected", k, ray_data[k]));
          end else begin
            expect_that(ray_data[k] == expected[k][0],
                        $sformatf("partition %0d: ray %h, expected %h", k, ray_data[k], expected[k][0]));
            void'(expected[k].pop_front());
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      ray_ready[k] <= ($urandom_range(99) < ready_percent);
    end
  end

  // Blocks
  // The driver changes its outputs on the falling edge, and the model takes
  // each block at the rising edge that loads it.
  int loads;

  always @(posedge clk) begin
    if (rst_n && block_load) begin
      add_block(block_basis, (32'(block_last_column) + 1) * 4,
                (32'(block_last_word) + 1) / (32'(block_last_column) + 1), block_seq);
      loads++;
    end
  end

  task automatic send_block(input int width, input int height);
    int loads_before;
    logic [215:0] basis;
    basis = '0;
    for (int i = 0; i < 7; i++) begin
      basis[32*i +: 32] = $urandom();
    end
    basis[215:192] = 24'($urandom());
    loads_before      = loads;
    @(negedge clk);
    offer             = 1'b1;
    block_basis       = basis;
    block_last_column = 3'(width / 4 - 1);
    block_last_word   = 8'((width / 4) * height - 1);
    while (loads == loads_before) begin
      @(negedge clk);
    end
    block_seq = block_seq + 2'd1;
    offer     = 1'b0;
  endtask

  task automatic drain();
    int waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0
           && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    expect_that(waited < 20000, "rays left over after a drain");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Every shape alone, full rate and stalled
    foreach (ready_percent_list[i]) begin
      ready_percent = ready_percent_list[i];
      for (int width = 4; width <= 32; width += 4) begin
        for (int height = 1; height <= 32; height++) begin
          send_block(width, height);
          drain();
        end
      end
    end

    // Back-to-back blocks of random shapes
    for (int round = 0; round < 3; round++) begin
      ready_percent = (round == 0) ? 100 : 40 + 25 * round;
      for (int block = 0; block < 300; block++) begin
        send_block(4 * $urandom_range(1, 8), $urandom_range(1, 32));
      end
      drain();
    end

    expect_that(rays_seen > 0, "no rays seen");
    counts.finish();
    $finish;
  end

endmodule
