// Queue of read-back and measurement tokens in their order of arrival.
module report_queue
  import prs_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       half_rst,
  input  logic       push,
  input  cmd_t       push_cmd,
  input  logic       pop,
  output logic       empty,
  output logic       full,
  output logic       head_measure,
  output logic       head_aborted,
  output logic [7:0] head_addr,
  output logic [4:0] head_stream,
  output logic [9:0] head_sfn,
  output logic [7:0] head_slot
);

  localparam int POINTER = $clog2(DEPTH);

  // A READ keeps only its address, a measurement token its occasion.
  typedef struct packed {
    logic        measure;
    logic        aborted;
    logic [22:0] fields;
  } token_t;

  token_t             tokens [DEPTH];
  token_t             incoming;
  token_t             head;
  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;

  // POINTERS
  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER], read_pointer[POINTER-1:0]};

  always_ff @(posedge clk) begin
    if (half_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // STORAGE
  assign incoming.measure = push_cmd.kind == CMD_MEASURE;
  assign incoming.aborted = push_cmd.aborted;
  assign incoming.fields = push_cmd.kind == CMD_MEASURE ? {push_cmd.stream, push_cmd.sfn, push_cmd.slot}
                                                        : {15'd0, push_cmd.addr};

  always_ff @(posedge clk) begin
    if (push) begin
      tokens[write_pointer[POINTER-1:0]] <= incoming;
    end
  end

  // HEAD
  assign head = tokens[read_pointer[POINTER-1:0]];
  assign head_measure = head.measure;
  assign head_aborted = head.aborted;
  assign head_addr = head.fields[7:0];
  assign {head_stream, head_sfn, head_slot} = head.fields;

endmodule
