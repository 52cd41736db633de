// Forms reports and read-back responses from the head of the queue and drives the report link.
module report_formatter
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        half_rst,
  input  logic        link_rst_n,

  input  logic        empty,
  input  logic        head_measure,
  input  logic        head_aborted,
  input  logic [7:0]  head_addr,
  input  logic [4:0]  head_stream,
  input  logic [9:0]  head_sfn,
  input  logic [7:0]  head_slot,
  output logic        pop,

  input  logic        result_toggle,
  output logic        result_taken_toggle,
  input  result_t     result,

  output logic [4:0]  readback_stream,
  output logic [1:0]  readback_reg,
  input  logic [31:0] readback_data,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,

  output logic        count_report,
  output logic        count_slip,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last
);

  logic        forming;
  logic [1:0]  beat;
  logic        result_waiting;
  logic        head_ready;
  logic        measured_report;
  logic        advance;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [31:0] read_value;
  logic [63:0] link_data_q;
  logic        link_last_q;

  // HEAD OF THE QUEUE
  // A measurement token waits for its result; READs and aborted tokens go at once.
  assign result_waiting = result_toggle != result_taken_toggle;
  assign head_ready = !empty && (!head_measure || head_aborted || result_waiting);
  assign measured_report = head_measure && !head_aborted;
  assign advance = forming && (!rpt_valid || rpt_ready);
  assign pop = advance && beat_last;
  assign count_report = pop && head_measure;
  assign count_slip = pop && measured_report && result.slip;

  always_ff @(posedge clk) begin
    if (half_rst) begin
      forming <= 1'b0;
      beat <= '0;
      result_taken_toggle <= 1'b0;
    end else if (!forming) begin
      forming <= head_ready;
    end else if (advance) begin
      beat <= beat_last ? 2'd0 : beat + 2'd1;
      forming <= !beat_last;
      if (beat_last && measured_report) begin
        result_taken_toggle <= !result_taken_toggle;
      end
    end
  end

  // TRACKER READ-BACK
  // The select is set on the edge that starts the response and is held, so
  // readback_data is sampled no earlier than two edges later, with the second beat.
  always_ff @(posedge clk) begin
    if (!empty && !head_measure) begin
      readback_stream <= head_addr[6:2];
      readback_reg <= head_addr[1:0];
    end
  end

  assign read_addr = head_addr;
  assign read_value = head_addr[7] ? readback_data : read_data;

  // BEATS
  always_comb begin
    beat_data = '0;
    if (!head_measure) begin
      beat_last = beat == 2'd1;
      if (beat == 2'd0) begin
        beat_data = {TAG_RESPONSE, 52'd0, head_addr};
      end else begin
        beat_data = {32'd0, read_value};
      end
    end else begin
      beat_last = beat == 2'd2;
      if (head_aborted) begin
        if (beat == 2'd0) begin
          beat_data = {TAG_REPORT, head_stream, head_sfn, head_slot, 6'd0, 4'd0, 23'd0, 4'b1000};
        end
      end else begin
        case (beat)
          2'd0:    beat_data = {TAG_REPORT, result.stream, result.sfn, result.slot, result.exponent,
                                result.occasion_count, 23'd0, 1'b0, result.no_path, result.slip,
                                result.measured};
          2'd1:    beat_data = {16'd0, result.peak, 11'd0, result.delay};
          default: beat_data = {result.residual, result.cycles, result.phase_frac};
        endcase
      end
    end
  end

  // LINK REGISTERS
  // valid is cleared without a clock as soon as core_rst_n falls. half_clk has
  // no known edge until the divider is cleared after a power-up reset, so the
  // synchronous reset alone would leave valid unknown until then. Data and
  // last are masked with valid, so the link shows zeros whenever it is low.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rpt_valid <= 1'b0;
    end else if (half_rst) begin
      rpt_valid <= 1'b0;
    end else if (advance) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      link_data_q <= beat_data;
      link_last_q <= beat_last;
    end
  end

  assign rpt_data = link_data_q & {64{rpt_valid}};
  assign rpt_last = link_last_q & rpt_valid;

  // RESULT ORDER CHECK
  always_ff @(posedge clk) begin
    if (!half_rst && forming && measured_report) begin
      assert ({result.stream, result.sfn, result.slot} == {head_stream, head_sfn, head_slot})
        else $error("result of stream %0d does not match the head of the queue", result.stream);
    end
  end

endmodule
