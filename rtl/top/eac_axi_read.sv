// AXI4 read master of the tile fetch. Requests go out one at a time through
// the AR register, and R beats pass a two-entry skid, so that the staging pair
// can hold a tile beat while it reads a fill beat. A core reset first drains
// the interface: no new address, a pending ARVALID held until it is accepted,
// and RREADY high only until every issued burst has returned RLAST. Only once
// the skid has emptied too does the master enter reset. The interconnect reset
// clears it at once.
module eac_axi_read (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_enable,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_tile,
  // Bits 5:0 are zero on a 64-byte line and are not registered
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  request_address,
  // verilator lint_on UNUSEDSIGNAL

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_tile,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         beat_error,
  output logic         in_reset,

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
  output logic         m_axi_rready
);

  localparam logic [3:0] ID_DESCRIPTOR = 4'd0;
  localparam logic [3:0] ID_TILE       = 4'd1;

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    HALT  = 2'd2
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         arvalid_next;
  logic [1:0]   outstanding;
  logic [1:0]   outstanding_next;
  logic [1:0]   r_count;
  logic [1:0]   r_count_next;
  logic [262:0] r_head;
  logic [262:0] r_tail;

  wire [3:0] r_id   = r_head[262:259];
  wire [1:0] r_resp = r_head[258:257];
  wire       r_last = r_head[256];
  wire       r_valid = (r_count != 2'd0);

  // A drain drops every beat, and a beat of an unknown ID is dropped at once
  wire known_id         = (r_id == ID_DESCRIPTOR) || (r_id == ID_TILE);
  wire port_known_id    = (m_axi_rid == ID_DESCRIPTOR) || (m_axi_rid == ID_TILE);
  wire r_push           = m_axi_rvalid && m_axi_rready;
  wire r_pop            = r_valid && (beat_ready || !known_id || state != RUN);
  wire address_accepted = m_axi_arvalid && m_axi_arready;
  wire burst_returned   = r_push && m_axi_rlast && port_known_id && (outstanding != 2'd0);

  // Reset sequence
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (!core_rst_n) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!m_axi_arvalid && r_count == 2'd0 && outstanding == 2'd0) begin
          state_next = HALT;
        end
      end
      default: begin
        if (core_rst_n) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      state <= HALT;
    end else begin
      state <= state_next;
    end
  end

  // Address channel
  always_comb begin
    arvalid_next = m_axi_arvalid;
    if (address_accepted) begin
      arvalid_next = 1'b0;
    end else if (request_valid && request_ready) begin
      arvalid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n || state == HALT) begin
      m_axi_arvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= arvalid_next;
    end
  end

  // The payload loads from any valid request while ARVALID is low, without
  // request_ready. The core reset is asserted asynchronously and is part of
  // request_ready, so it could otherwise reach some payload flops in the cycle
  // that raises ARVALID and miss others.
  //
  // The address's low six bits and the ID's top three are constant, so they
  // are wired rather than registered. Registers without reset loaded only
  // with zero would differ from the netlist's constants before the first load.
  always_ff @(posedge clk) begin
    if (request_valid && !m_axi_arvalid) begin
      m_axi_araddr[31:6] <= request_address[31:6];
      m_axi_arlen        <= request_tile ? 8'd127 : 8'd1;
      m_axi_arid[0]      <= request_tile;
    end
  end

  assign m_axi_araddr[5:0] = 6'd0;
  assign m_axi_arid[3:1]   = 3'd0;

  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

  // Only one address waits at a time, so a new request is taken in the
  // cycle after the last one was accepted. That keeps ARREADY out of the
  // core's logic.
  assign request_ready = (state == RUN) && core_rst_n && !m_axi_arvalid;

  // Bursts whose RLAST has not yet been taken at the port
  always_comb begin
    outstanding_next = outstanding;
    if (address_accepted && !burst_returned) begin
      outstanding_next = outstanding + 2'd1;
    end else if (burst_returned && !address_accepted) begin
      outstanding_next = outstanding - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n || state == HALT) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Read data skid
  always_comb begin
    r_count_next = r_count;
    if (r_push && !r_pop) begin
      r_count_next = r_count + 2'd1;
    end else if (r_pop && !r_push) begin
      r_count_next = r_count - 2'd1;
    end
  end

  // In a drain, RREADY stays high only while an issued burst, or a pending
  // ARVALID, still has its RLAST to come
  wire drain_pending = (outstanding_next != 2'd0) || arvalid_next;

  always_ff @(posedge clk) begin
    if (!axi_rst_n || state == HALT) begin
      r_count      <= 2'd0;
      m_axi_rready <= 1'b0;
    end else begin
      r_count      <= r_count_next;
      m_axi_rready <= (r_count_next != 2'd2) &&
                      ((state_next == RUN) || ((state_next == DRAIN) && drain_pending));
    end
  end

  // The head reloads from the tail when it drains a full skid, else from R
  wire [262:0] r_in      = {m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata};
  wire         head_load = (r_pop && r_count == 2'd2) || (r_push && (r_count == 2'd0 || r_pop));
  wire         tail_load = r_push && (r_count == 2'd1) && !r_pop;
  logic        head_clk;
  logic        tail_clk;

  eac_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  eac_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    r_head <= (r_count == 2'd2) ? r_tail : r_in;
  end

  always_ff @(posedge tail_clk) begin
    r_tail <= r_in;
  end

  // Beats to the core; a drain drops them
  assign beat_valid = r_valid && known_id && (state == RUN);
  assign beat_tile  = (r_id == ID_TILE);
  assign beat_last  = r_last;
  assign beat_data  = r_head[255:0];
  assign beat_error = r_pop && (state == RUN) && (!known_id || r_resp != 2'b00);
  assign in_reset   = (state != RUN);

endmodule
