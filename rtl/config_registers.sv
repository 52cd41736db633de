// Configuration, control and status registers of the half-rate domain.
module config_registers
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                half_rst,

  input  logic                write,
  input  logic [7:0]          write_addr,
  input  logic [31:0]         write_data,
  input  logic                count_report,
  input  logic                count_slip,

  input  logic [15:0]         header_errors,
  input  logic [15:0]         aborts,
  input  logic [15:0]         transform_cycles,

  input  logic [7:0]          read_addr,
  output logic [31:0]         read_data,

  output trp_cfg_t [TRPS-1:0] trp_cfg,
  output ctrl_t               ctrl
);

  localparam logic [1:0] REG_LAYOUT    = 2'd0;
  localparam logic [1:0] REG_PROCESS   = 2'd1;
  localparam logic [1:0] REG_RATE_SEED = 2'd2;
  localparam logic [1:0] REG_START     = 2'd3;

  logic [15:0] reports;
  logic [15:0] slips;
  logic        write_trp;
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  trp_cfg_t    read_trp;

  // WRITES
  assign write_trp = write && write_addr[7:6] == 2'b01;
  assign write_index = write_addr[5:2];

  always_ff @(posedge clk) begin
    if (half_rst) begin
      ctrl <= ctrl_t'({CONTROL_RESET[15:11], CONTROL_RESET[10:8], CONTROL_RESET[7:4], CONTROL_RESET[1:0]});
    end else if (write && write_addr == ADDR_CONTROL) begin
      ctrl <= ctrl_t'({write_data[15:11], write_data[10:8], write_data[7:4], write_data[1:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRPS; t++) begin
      if (half_rst) begin
        trp_cfg[t] <= '0;
      end else if (write_trp && write_index == 4'(t)) begin
        case (write_addr[1:0])
          REG_LAYOUT: begin
            trp_cfg[t].seq_id <= write_data[11:0];
            trp_cfg[t].comb <= write_data[13:12];
            trp_cfg[t].k_offset <= write_data[17:14];
            trp_cfg[t].l_start <= write_data[21:18];
            trp_cfg[t].n_prb <= write_data[30:22];
          end
          REG_PROCESS: begin
            trp_cfg[t].ingress_shift <= write_data[3:0];
            trp_cfg[t].window_word <= write_data[14:4];
            trp_cfg[t].occasions <= write_data[18:15];
          end
          REG_RATE_SEED: begin
            trp_cfg[t].rate_seed <= write_data;
          end
          REG_START: begin
            trp_cfg[t].start_prb <= write_data[11:0];
          end
        endcase
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (half_rst) begin
      reports <= '0;
      slips <= '0;
    end else begin
      if (count_report) begin
        reports <= reports + 16'd1;
      end
      if (count_slip) begin
        slips <= slips + 16'd1;
      end
    end
  end

  // READS
  assign read_index = read_addr[5:2];
  assign read_trp = trp_cfg[read_index];

  always_comb begin
    read_data = '0;
    if (read_addr[7:6] == 2'b01) begin
      case (read_addr[1:0])
        REG_LAYOUT:    read_data = {1'b0, read_trp.n_prb, read_trp.l_start, read_trp.k_offset, read_trp.comb,
                                    read_trp.seq_id};
        REG_PROCESS:   read_data = {13'd0, read_trp.occasions, read_trp.window_word, read_trp.ingress_shift};
        REG_RATE_SEED: read_data = read_trp.rate_seed;
        REG_START:     read_data = {20'd0, read_trp.start_prb};
      endcase
    end else begin
      case (read_addr)
        ADDR_ID:               read_data = BLOCK_ID;
        ADDR_CONTROL:          read_data = {16'd0, ctrl.beta_shift, ctrl.peak_shift, ctrl.threshold_shift, 2'd0,
                                            ctrl.mu};
        ADDR_TRANSFORM_CYCLES: read_data = {16'd0, transform_cycles};
        ADDR_REPORTS:          read_data = {16'd0, reports};
        ADDR_ABORTS:           read_data = {16'd0, aborts};
        ADDR_HEADER_ERRORS:    read_data = {16'd0, header_errors};
        ADDR_SLIPS:            read_data = {16'd0, slips};
        default:               read_data = '0;
      endcase
    end
  end

endmodule
