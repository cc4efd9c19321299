// ============================================================================
// pgp_reg_block.sv : core registers, splitter access and drain
// ============================================================================

module pgp_reg_block
  import pgp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     reset_n,

  // access from the control port
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [15:0]              access_address,
  input  logic [31:0]              access_wdata,
  output logic                     access_done,
  output logic [31:0]              access_rdata,

  // splitter tables
  output logic [DIMS-1:0]          spl_write,
  output logic [INDEX_BITS-1:0]    spl_addr,
  output logic [KEY_BITS-1:0]      spl_wdata,
  input  logic [DIMS*KEY_BITS-1:0] spl_rdata,

  // cell join
  output logic [DIMS*4-1:0]        widths,

  // tuple input
  input  logic [2:0]               accepted_tuples,
  input  logic                     credits_full,
  input  logic                     credits_home,
  input  logic                     input_stalled,
  input  logic                     pipeline_busy,
  output logic                     hold_input,

  // buffer partition
  output logic                     ctl_drain,
  input  logic                     sts_draining,
  input  logic                     sts_empty,
  input  logic [31:0]              sts_lost,

  // line output
  input  logic                     line_sent,
  input  logic                     output_empty
);

  localparam logic [31:0] ID_VALUE     = 32'h5047_0100 + 32'(SPLITTERS);
  localparam logic [15:0] WIDTHS_RESET = 16'h2222;
  localparam int          STATUS_BITS  = 5;

  // word addresses, splitters at 0x1000 to 0x13FC
  localparam logic [13:0] ADDRESS_ID        = 14'h0000;
  localparam logic [13:0] ADDRESS_CONTROL   = 14'h0001;
  localparam logic [13:0] ADDRESS_WIDTHS    = 14'h0002;
  localparam logic [13:0] ADDRESS_STATUS    = 14'h0003;
  localparam logic [13:0] ADDRESS_TUPLES    = 14'h0004;
  localparam logic [13:0] ADDRESS_LINES     = 14'h0005;
  localparam logic [13:0] ADDRESS_CONFLICTS = 14'h0006;
  localparam logic [5:0]  SPLITTER_WINDOW   = 6'b000100;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [2:0]  accepted_q;
  logic        line_sent_q;
  logic        credits_full_q;
  logic        credits_home_q;
  logic        input_stalled_q;
  logic        pipeline_busy_q;
  logic        buffer_draining_q;
  logic        buffer_empty_q;
  logic        output_empty_q;
  logic [31:0] conflicts_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accepted_q        <= '0;
      line_sent_q       <= 1'b0;
      credits_full_q    <= 1'b1;
      credits_home_q    <= 1'b0;
      input_stalled_q   <= 1'b0;
      pipeline_busy_q   <= 1'b0;
      buffer_draining_q <= 1'b0;
      buffer_empty_q    <= 1'b1;
      output_empty_q    <= 1'b1;
      conflicts_q       <= '0;
    end else begin
      accepted_q        <= accepted_tuples;
      line_sent_q       <= line_sent;
      credits_full_q    <= credits_full;
      credits_home_q    <= credits_home;
      input_stalled_q   <= input_stalled;
      pipeline_busy_q   <= pipeline_busy;
      buffer_draining_q <= sts_draining;
      buffer_empty_q    <= sts_empty;
      output_empty_q    <= output_empty;
      conflicts_q       <= sts_lost;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // An access takes five cycles. Step 1 writes, and the splitter read data is
  // taken at the end of step 3, with spl_addr held for three cycles since the
  // start.
  logic [2:0]            step_q;
  logic                  write_q;
  logic [31:0]           wdata_q;
  logic                  select_id;
  logic                  select_control;
  logic                  select_widths;
  logic                  select_status;
  logic                  select_tuples;
  logic                  select_lines;
  logic                  select_conflicts;
  logic                  select_splitter;
  logic [1:0]            splitter_dim;
  logic [13:0]           word;
  logic [INDEX_BITS-1:0] splitter_index;
  logic                  splitter_stored;

  assign word            = access_address[15:2];
  assign splitter_index  = access_address[7:2];
  assign splitter_stored = splitter_index < INDEX_BITS'(SPLITTERS) && splitter_index != '1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step_q           <= '0;
      write_q          <= 1'b0;
      wdata_q          <= '0;
      select_id        <= 1'b0;
      select_control   <= 1'b0;
      select_widths    <= 1'b0;
      select_status    <= 1'b0;
      select_tuples    <= 1'b0;
      select_lines     <= 1'b0;
      select_conflicts <= 1'b0;
      select_splitter  <= 1'b0;
      splitter_dim     <= '0;
      spl_addr         <= '0;
      spl_wdata        <= '0;
    end else if (access_valid) begin
      step_q           <= 3'd1;
      write_q          <= access_write;
      wdata_q          <= access_wdata;
      select_id        <= word == ADDRESS_ID;
      select_control   <= word == ADDRESS_CONTROL;
      select_widths    <= word == ADDRESS_WIDTHS;
      select_status    <= word == ADDRESS_STATUS;
      select_tuples    <= word == ADDRESS_TUPLES;
      select_lines     <= word == ADDRESS_LINES;
      select_conflicts <= word == ADDRESS_CONFLICTS;
      select_splitter  <= access_address[15:10] == SPLITTER_WINDOW && splitter_stored;
      splitter_dim     <= access_address[9:8];
      spl_addr         <= splitter_index;
      spl_wdata        <= access_wdata[KEY_BITS-1:0];
    end else if (step_q == 3'd4) begin
      step_q           <= '0;
    end else if (step_q != '0) begin
      step_q           <= step_q + 3'd1;
    end
  end

  logic write_strobe;

  assign write_strobe = step_q == 3'd1 && write_q;

  // ==========================================================================
  // Splitter writes and reads
  // ==========================================================================

  logic [KEY_BITS-1:0] splitter_rdata_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      spl_write        <= '0;
      splitter_rdata_q <= '0;
    end else begin
      for (int dim = 0; dim < DIMS; dim++) begin
        spl_write[dim] <= write_strobe && select_splitter && splitter_dim == 2'(dim);
      end
      if (step_q == 3'd3) begin
        splitter_rdata_q <= spl_rdata[KEY_BITS*splitter_dim +: KEY_BITS];
      end
    end
  end

  // ==========================================================================
  // Widths
  // ==========================================================================

  logic       widths_legal;
  logic       widths_legal_q;
  logic [5:0] width_sum;

  always_comb begin
    widths_legal = 1'b1;
    width_sum    = '0;
    for (int dim = 0; dim < DIMS; dim++) begin
      widths_legal = widths_legal && access_wdata[4*dim +: 4] <= 4'(MAX_WIDTH);
      width_sum    = width_sum + 6'(access_wdata[4*dim +: 4]);
    end
    widths_legal = widths_legal && width_sum == 6'(CELL_BITS);
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      widths_legal_q <= 1'b0;
    end else if (access_valid) begin
      widths_legal_q <= widths_legal;
    end
  end

  logic width_error;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      widths      <= WIDTHS_RESET;
      width_error <= 1'b0;
    end else if (write_strobe && select_widths) begin
      if (widths_legal_q) begin
        widths      <= wdata_q[15:0];
      end else begin
        width_error <= 1'b1;
      end
    end else if (write_strobe && select_status && wdata_q[3]) begin
      width_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_CREDITS,
    DRAIN_START,
    DRAIN_BUFFER
  } drain_state_t;

  drain_state_t drain_state;
  logic         drain_done;
  logic         drain_request;

  assign drain_request = write_strobe && select_control && wdata_q[0];
  assign hold_input    = drain_state != DRAIN_IDLE;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drain_state <= DRAIN_IDLE;
      drain_done  <= 1'b0;
      ctl_drain   <= 1'b0;
    end else begin
      ctl_drain <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_request) begin
            drain_state <= DRAIN_CREDITS;
            drain_done  <= 1'b0;
          end else if (write_strobe && select_status && wdata_q[2]) begin
            drain_done  <= 1'b0;
          end
        end
        DRAIN_CREDITS: begin
          if (credits_home_q) begin
            drain_state <= DRAIN_START;
            ctl_drain   <= 1'b1;
          end
        end
        DRAIN_START: begin
          if (buffer_draining_q) begin
            drain_state <= DRAIN_BUFFER;
          end
        end
        DRAIN_BUFFER: begin
          if (!buffer_draining_q && output_empty_q) begin
            drain_state <= DRAIN_IDLE;
            drain_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Input stall
  // ==========================================================================

  // Setting wins over a clearing write, so the bit stays set while the
  // beat is still held.
  logic stall;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
    end else if (input_stalled_q) begin
      stall <= 1'b1;
    end else begin
      stall <= 1'b0;
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  logic [31:0]            tuples;
  logic [31:0]            lines;
  logic                   empty;
  logic [STATUS_BITS-1:0] status;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tuples <= '0;
      lines  <= '0;
      empty  <= 1'b1;
    end else begin
      tuples <= tuples + 32'(accepted_q);
      lines  <= lines + 32'(line_sent_q);
      empty  <= credits_full_q && !pipeline_busy_q && buffer_empty_q && output_empty_q;
    end
  end

  assign status = {stall, width_error, drain_done, hold_input, empty};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= step_q == 3'd4;
      if (step_q == 3'd4) begin
        access_rdata <= ({32{select_id}}        & ID_VALUE)
                      | ({32{select_widths}}    & 32'(widths))
                      | ({32{select_status}}    & 32'(status))
                      | ({32{select_tuples}}    & tuples)
                      | ({32{select_lines}}     & lines)
                      | ({32{select_conflicts}} & conflicts_q)
                      | ({32{select_splitter}}  & 32'(splitter_rdata_q));
      end
    end
  end

endmodule
