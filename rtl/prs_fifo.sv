// Two-clock FIFO that carries ingress beats from fe_clk to core_clk.
module prs_fifo (
  input  logic        fe_clk,
  input  logic        core_clk,
  input  logic        fe_rst,
  input  logic        core_rst,
  input  logic        fe_rst_core,
  input  logic        ing_hold,
  input  logic        scan_en,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_last,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_data,
  output logic        fifo_last
);

  localparam int QUEUE = 3;

  // WRITE SIDE
  logic        beat_q;               // beat taken at the last edge
  logic [63:0] beat_data_q;
  logic        beat_last_q;
  logic [6:0]  wr_count_q;
  logic [6:0]  wr_count_next;
  logic [6:0]  wr_gray_q;
  logic [6:0]  rd_gray_fe;
  logic [6:0]  rd_count_fe;
  logic [6:0]  used_next;
  logic [63:0] last_column_q;
  logic        ram_write;
  logic        ram_write_clk;

  // READ SIDE
  logic                     read_rst;
  logic [6:0]               wr_gray_core;
  logic [6:0]               rd_count_q;
  logic [6:0]               rd_count_next;
  logic [6:0]               rd_gray_q;
  logic                     fifo_empty;
  logic                     read_issue;
  logic                     ram_read;
  logic                     ram_read_clk;
  logic [63:0]              ram_rdata;
  logic                     read_pending_q;     // ram_rdata holds a word
  logic                     read_last_q;
  logic                     pop;
  logic [QUEUE-1:0]         queue_valid_q;
  logic [QUEUE-1:0]         queue_kept;
  logic [QUEUE-1:0]         queue_fill;
  logic [QUEUE-1:0][63:0]   queue_data_q;
  logic [QUEUE-1:0][63:0]   queue_data_above;
  logic [QUEUE-1:0]         queue_last_q;
  logic [QUEUE-1:0]         queue_last_above;

  function automatic logic [6:0] to_gray(input logic [6:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] count;
    count[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    return count;
  endfunction

  // PORT REGISTERS
  always_ff @(posedge fe_clk) begin
    if (ing_valid & ing_ready) begin
      beat_data_q <= ing_data;
      beat_last_q <= ing_last;
    end
  end

  // WRITE POINTER AND READY
  // ing_ready may let one beat in at the next edge, and the beat taken at this
  // edge is not counted yet, so it is held high only with two free entries.
  assign wr_count_next = wr_count_q + {6'd0, beat_q};
  assign rd_count_fe = from_gray(rd_gray_fe);
  assign used_next = wr_count_next - rd_count_fe;

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      beat_q <= 1'b0;
      ing_ready <= 1'b0;
      wr_count_q <= '0;
      wr_gray_q <= '0;
    end else begin
      beat_q <= ing_valid & ing_ready;
      ing_ready <= ~ing_hold & (used_next <= 7'd62);
      wr_count_q <= wr_count_next;
      wr_gray_q <= to_gray(wr_count_next);
    end
  end

  // LAST COLUMN
  always_ff @(posedge fe_clk) begin
    if (beat_q) begin
      last_column_q[wr_count_q[5:0]] <= beat_last_q;
    end
  end

  // POINTER CROSSINGS
  synchronizer #(
    .WIDTH (7)
  ) u_rd_gray_sync (
    .clk      (fe_clk),
    .rst      (fe_rst),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_fe)
  );

  synchronizer #(
    .WIDTH (7)
  ) u_wr_gray_sync (
    .clk      (core_clk),
    .rst      (read_rst),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_core)
  );

  // MACRO
  // Shifting scan patterns must not write or read the macro.
  assign ram_write = beat_q & ~scan_en;
  assign ram_read = read_issue & ~scan_en;

  // Each port of the macro is clocked only on an edge that writes or reads.
  // The read port then holds its word until the next read, and that word is
  // taken into the output queue on the edge after its read.
  clock_gate u_write_gate (
    .clk         (fe_clk),
    .enable      (ram_write),
    .test_enable (scan_en),
    .gated_clk   (ram_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (ram_read),
    .test_enable (scan_en),
    .gated_clk   (ram_read_clk)
  );

  fifo_ram_64x64 u_ram (
    .wr_clk  (ram_write_clk),
    .wr_en   (ram_write),
    .wr_addr (wr_count_q[5:0]),
    .wr_data (beat_data_q),
    .rd_clk  (ram_read_clk),
    .rd_en   (ram_read),
    .rd_addr (rd_count_q[5:0]),
    .rd_data (ram_rdata)
  );

  // READ POINTER
  // A word is read only when the queue can take it whatever fifo_ready does,
  // so fifo_ready reaches no macro pin or pointer.
  assign read_rst = core_rst | fe_rst_core;
  assign fifo_empty = rd_gray_q == wr_gray_core;
  assign read_issue = ~fifo_empty & ~queue_valid_q[QUEUE-1] & ~(queue_valid_q[QUEUE-2] & read_pending_q);
  assign rd_count_next = rd_count_q + 7'd1;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_pending_q <= 1'b0;
      rd_count_q <= '0;
      rd_gray_q <= '0;
    end else begin
      read_pending_q <= read_issue;
      if (read_issue) begin
        rd_count_q <= rd_count_next;
        rd_gray_q <= to_gray(rd_count_next);
      end
    end
  end

  // The flag is read with the macro's address, so it arrives with the word.
  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_last_q <= last_column_q[rd_count_q[5:0]];
    end
  end

  // OUTPUT QUEUE
  // Entry 0 drives the port. The valid flags fill from entry 0 up, and a word
  // from the macro goes to the first free entry after the pop.
  assign pop = queue_valid_q[0] & fifo_ready;
  assign queue_kept = pop ? (queue_valid_q >> 1) : queue_valid_q;
  assign queue_fill = {QUEUE{read_pending_q}} & ~queue_kept & {queue_kept[QUEUE-2:0], 1'b1};
  assign queue_data_above = queue_data_q >> 64;
  assign queue_last_above = queue_last_q >> 1;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      queue_valid_q <= '0;
      queue_last_q <= '0;
    end else begin
      queue_valid_q <= queue_kept | queue_fill;
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (queue_fill[entry]) begin
          queue_last_q[entry] <= read_last_q;
        end else if (pop) begin
          queue_last_q[entry] <= queue_last_above[entry];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (queue_fill[entry]) begin
        queue_data_q[entry] <= ram_rdata;
      end else if (pop) begin
        queue_data_q[entry] <= queue_data_above[entry];
      end
    end
  end

  assign fifo_valid = queue_valid_q[0];
  assign fifo_data = queue_data_q[0];
  assign fifo_last = queue_last_q[0];

  // ASSERTIONS
  // No beat is taken while either side of the crossing is in reset.
  assert property (@(posedge fe_clk) (ing_valid && ing_ready) |-> !(fe_rst || core_rst || fe_rst_core));

  // Writes never overrun the reads, and a word from the macro always finds room.
  assert property (@(posedge fe_clk) disable iff (fe_rst || ing_hold)
    $past(ing_valid && ing_ready) |-> (wr_count_q - rd_count_fe) < 7'd64);
  assert property (@(posedge core_clk) disable iff (read_rst || ing_hold)
    read_pending_q |-> !queue_kept[QUEUE-1]);

endmodule
