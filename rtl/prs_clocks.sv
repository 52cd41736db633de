// Half-rate divider, unit clock gates, reset synchronizers and reset sequencing.
module prs_clocks (
  input  logic core_clk,
  input  logic fe_clk,
  input  logic core_rst_n,
  input  logic fe_rst_n,
  input  logic scan_en,

  input  logic ingress_clk_req,
  input  logic store_clk_req,
  input  logic ifft_clk_req,
  input  logic profile_clk_req,
  input  logic phase_clk_req,

  output logic half_clk,
  output logic rpt_clk,
  output logic ingress_clk,
  output logic store_clk,
  output logic ifft_clk,
  output logic profile_clk,
  output logic phase_clk,

  output logic core_rst,
  output logic half_rst,
  output logic link_rst_n,
  output logic fe_rst,
  output logic fe_rst_core,
  output logic ing_hold
);

  localparam int HALF_RESET_EDGES = 3;

  // CORE DOMAIN
  logic core_port_sync;      // core_rst_n, synchronized
  logic core_port_req;
  logic core_pending;        // core reset asked for and not yet entered
  logic port_closed_core;
  logic core_side_next;
  logic read_reset;          // core side still in reset, to the fe side
  logic [1:0] half_rst_count;
  logic core_port_req_q;
  logic divider_clear;
  logic divider_phase;

  // FRONT-END DOMAIN
  logic fe_port_sync;        // fe_rst_n, synchronized
  logic core_port_fe_sync;   // core_rst_n, synchronized to fe_clk
  logic core_pending_fe;
  logic read_reset_fe;
  logic fe_request;
  logic sequence_busy;       // a reset sequence has begun and not ended
  logic port_closed;
  logic fe_release;

  // GATE ENABLES
  logic ingress_enable;
  logic store_enable;
  logic ifft_enable;
  logic profile_enable;
  logic phase_enable;

  // RESET SYNCHRONIZERS
  // u_link_reset_sync clears the report link's valid flag as soon as the port
  // falls, with no clock edge, and releases it on a core edge while half_rst
  // is still held.
  reset_synchronizer u_link_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (link_rst_n)
  );

  synchronizer u_core_port_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_port_sync)
  );

  synchronizer u_fe_port_sync (
    .clk      (fe_clk),
    .rst      (1'b0),
    .async_in (fe_rst_n),
    .sync_out (fe_port_sync)
  );

  synchronizer u_core_port_fe_sync (
    .clk      (fe_clk),
    .rst      (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_port_fe_sync)
  );

  // HANDSHAKE SYNCHRONIZERS
  synchronizer u_closed_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (port_closed),
    .sync_out (port_closed_core)
  );

  synchronizer u_pending_sync (
    .clk      (fe_clk),
    .rst      (1'b0),
    .async_in (core_pending),
    .sync_out (core_pending_fe)
  );

  synchronizer u_read_reset_sync (
    .clk      (fe_clk),
    .rst      (1'b0),
    .async_in (read_reset),
    .sync_out (read_reset_fe)
  );

  // FRONT-END SEQUENCE
  // A request from either port drops ing_ready at once, and the port counts as
  // closed from the next edge. The read side of the FIFO is put into reset
  // next, and the write pointer is cleared only after its acknowledgement, so
  // that the jump of a pointer to zero is never seen by a running side. A core
  // reset is seen here directly for speed, and through core_pending for a
  // pulse that is too short for this clock.
  assign fe_request = ~fe_port_sync | ~core_port_fe_sync | core_pending_fe;
  assign fe_release = fe_rst & ~fe_request;
  assign ing_hold = fe_request | sequence_busy;

  always_ff @(posedge fe_clk) begin
    sequence_busy <= fe_request | port_closed | fe_rst | read_reset_fe;
    port_closed <= (fe_request & sequence_busy) | (port_closed & ~fe_release);
    fe_rst <= port_closed & read_reset_fe & ~fe_release;
  end

  // CORE SEQUENCE
  // These registers have no reset of their own. Every one of them takes a
  // known value while a reset port is held low.
  assign core_port_req = ~core_port_sync;
  assign core_side_next = port_closed_core & (core_pending | core_rst);

  always_ff @(posedge core_clk) begin
    core_pending <= core_port_req | (core_pending & ~core_rst);
    core_rst <= core_side_next;
    fe_rst_core <= port_closed_core & ~core_pending & ~core_rst;
    read_reset <= core_rst | fe_rst_core | half_rst;
  end

  // HALF-RATE RESET
  // Raised with core_rst on any core edge, and held for HALF_RESET_EDGES more
  // half_clk edges after the core side leaves reset, whatever the front-end
  // clock. It does not wait for the divider's enable, so at power-up it is
  // known long before the divider is cleared.
  always_ff @(posedge core_clk) begin
    if (core_side_next) begin
      half_rst <= 1'b1;
      half_rst_count <= '0;
    end else if (divider_phase) begin
      if (half_rst_count != 2'(HALF_RESET_EDGES - 1)) begin
        half_rst_count <= half_rst_count + 2'd1;
      end else begin
        half_rst <= 1'b0;
      end
    end
  end

  // HALF-RATE DIVIDER
  // The phase runs on through a core reset and is cleared for one cycle when
  // core_rst_n is released, which gives it a known value from any start and
  // only ever lengthens a half-rate period. The gates are never forced open,
  // or both clocks would run at the core rate.
  assign divider_clear = core_port_req_q & ~core_port_req;

  always_ff @(posedge core_clk) begin
    core_port_req_q <= core_port_req;
    divider_phase <= ~divider_phase & ~divider_clear;
  end

  clock_gate u_half_gate (
    .clk         (core_clk),
    .enable      (divider_phase),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  clock_gate u_rpt_gate (
    .clk         (core_clk),
    .enable      (divider_phase),
    .test_enable (scan_en),
    .gated_clk   (rpt_clk)
  );

  // UNIT CLOCK GATES
  // Forced open in core reset, so that gated registers see it. The ingress
  // unit also sees the front-end reset through its core-side copy.
  assign ingress_enable = ingress_clk_req | core_rst | fe_rst_core;
  assign store_enable = store_clk_req | core_rst;
  assign ifft_enable = ifft_clk_req | core_rst;
  assign profile_enable = profile_clk_req | core_rst;
  assign phase_enable = phase_clk_req | core_rst;

  clock_gate u_gate_ingress (
    .clk         (core_clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  clock_gate u_gate_store (
    .clk         (core_clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_gate_ifft (
    .clk         (core_clk),
    .enable      (ifft_enable),
    .test_enable (scan_en),
    .gated_clk   (ifft_clk)
  );

  clock_gate u_gate_profile (
    .clk         (core_clk),
    .enable      (profile_enable),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  clock_gate u_gate_phase (
    .clk         (core_clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // ASSERTIONS
  // half_clk passes at most every second core pulse.
  assert property (@(posedge core_clk) disable iff (scan_en) divider_phase |=> !divider_phase);

  // Neither side of the crossing enters reset while the port is open. These
  // are not judged while both ports are low, which covers power-up, when the
  // registers start from unknown states.
  assert property (@(posedge fe_clk) disable iff (!core_rst_n && !fe_rst_n)
    port_closed |-> $past(ing_hold));
  assert property (@(posedge core_clk) disable iff (!core_rst_n && !fe_rst_n)
    (core_rst || fe_rst_core) |-> $past(port_closed_core));
  assert property (@(posedge core_clk) disable iff (!core_rst_n && !fe_rst_n)
    !(core_rst && fe_rst_core));

endmodule
