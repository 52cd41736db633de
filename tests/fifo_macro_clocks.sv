// FIFO macro clocks checked against the macro's read and write addresses.
module fifo_macro_clock_check #(
  parameter int SETTLE_EDGES = 32   // fe_clk edges after both resets rise
) (
  input logic       core_clk,
  input logic       fe_clk,
  input logic       core_rst_n,
  input logic       fe_rst_n,
  input logic       scan_en,

  input logic       rclk,
  input logic [5:0] raddr_in,
  input logic       wclk,
  input logic [5:0] waddr_in
);

  // Each port's address is its FIFO pointer, which advances by one on every
  // read or write and never otherwise, so a port clock edge is expected in
  // exactly the cycles where the address moves on. A reset sequence may read
  // once as it clears the pointer, so edges are judged only once both reset
  // ports have been high for SETTLE_EDGES fe_clk edges.
  int         settled_edges = 0;
  int         reset_falls = 0;
  int         reset_falls_seen = 0;
  int         read_edges = 0;
  int         read_edges_seen = 0;
  int         read_cycles = 0;
  logic [5:0] read_address_q = '0;
  int         write_edges = 0;
  int         write_edges_seen = 0;
  int         write_cycles = 0;
  logic [5:0] write_address_q = '0;

  function automatic bit judging();
    return settled_edges == SETTLE_EDGES && reset_falls == reset_falls_seen && core_rst_n && fe_rst_n && !scan_en;
  endfunction

  // SETTLING
  // A reset pulse shorter than an fe_clk cycle still starts a reset sequence,
  // so every falling edge of a reset port is counted as well as its level.
  always @(negedge core_rst_n or negedge fe_rst_n) reset_falls++;

  always @(posedge fe_clk) begin
    if (!core_rst_n || !fe_rst_n || scan_en || reset_falls != reset_falls_seen) begin
      settled_edges = 0;
    end else if (settled_edges < SETTLE_EDGES) begin
      settled_edges++;
    end
    reset_falls_seen = reset_falls;
  end

  // EDGE COUNTS
  always @(posedge rclk) read_edges++;
  always @(posedge wclk) write_edges++;

  // READ PORT
  // Sampled on the falling core_clk edge, half a cycle from any pointer change.
  always @(negedge core_clk) begin
    automatic int edges = read_edges - read_edges_seen;
    if (judging()) begin
      read_cycles++;
      if (edges > 1 || raddr_in != read_address_q + 6'(edges)) begin
        $error("FIFO macro read port: %0d rclk edge(s) while raddr_in went from %0d to %0d", edges, read_address_q, raddr_in);
      end
    end
    read_edges_seen = read_edges;
    read_address_q = raddr_in;
  end

  // WRITE PORT
  always @(negedge fe_clk) begin
    automatic int edges = write_edges - write_edges_seen;
    if (judging()) begin
      write_cycles++;
      if (edges > 1 || waddr_in != write_address_q + 6'(edges)) begin
        $error("FIFO macro write port: %0d wclk edge(s) while waddr_in went from %0d to %0d", edges, write_address_q, waddr_in);
      end
    end
    write_edges_seen = write_edges;
    write_address_q = waddr_in;
  end

  // A run that never settles has judged nothing.
  final begin
    if (read_cycles == 0 || write_cycles == 0) begin
      $error("FIFO macro clocks were never judged (%0d core and %0d fe cycles)", read_cycles, write_cycles);
    end
  end

endmodule

// The macro model is bound rather than the FIFO, because the model stays a
// module of its own in every netlist and in sign-off's flattened mutant build.
bind fakeregfile_64x64 fifo_macro_clock_check u_clock_check (
  .core_clk   (prs_engine_tb.core_clk),
  .fe_clk     (prs_engine_tb.fe_clk),
  .core_rst_n (prs_engine_tb.core_rst_n),
  .fe_rst_n   (prs_engine_tb.fe_rst_n),
  .scan_en    (prs_engine_tb.scan_en),
  .rclk,
  .raddr_in,
  .wclk,
  .waddr_in
);
