// ------------------------------------------------------------------
// flc_egress.sv    Output queue and restart record insertion
// ------------------------------------------------------------------

module flc_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  input  logic        restart_record,
  input  logic [14:0] restart_fails,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        empty
);

  localparam int DEPTH = 4;

  // ----------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------
  logic [63:0] queue_data [DEPTH];
  logic        queue_last [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic [2:0]  count_d;
  logic        push;
  logic        pop;

  // No beat enters behind a pending restart record, so a later run can
  // merge with it without passing records that came between the runs.
  assign beat_ready = (count_q != 3'(DEPTH)) & ~pending_q;
  assign push       = beat_valid & beat_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    assign entry_enable = push & (write_pointer_q == 2'(i));

    flc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign queue_data[i] = data;
    assign queue_last[i] = last;
  end

  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 3'd1;
    end else if (pop && !push) begin
      count_d = count_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_d;
    end
  end

  // ----------------------------------------------------------------
  // Pending restart record
  // ----------------------------------------------------------------
  // The beats already queued when the flag is set are counted down,
  // so the record goes out behind them and ahead of every later beat.
  // Further pulses while the flag is up add their fail bits. A pulse in
  // the cycle the record leaves starts a new count.
  logic        pending_q;
  logic [14:0] fails_q;
  logic [2:0]  ahead_q;
  logic        boundary_q;
  logic        output_free;
  logic        send_restart;
  logic [63:0] restart_data;

  assign output_free  = ~m_axis_tvalid | m_axis_tready;
  assign send_restart = output_free & pending_q & boundary_q & (ahead_q == 3'd0);
  assign pop          = output_free & ~send_restart & (count_q != 3'd0);

  assign restart_data = {flc_pkg::REC_RESTART, 44'd0, |fails_q, fails_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      fails_q   <= '0;
      ahead_q   <= '0;
    end else begin
      if (restart_record) begin
        pending_q <= 1'b1;
        fails_q   <= (pending_q && !send_restart) ? (fails_q | restart_fails) : restart_fails;
      end else if (send_restart) begin
        pending_q <= 1'b0;
      end

      if (restart_record && (!pending_q || send_restart)) begin
        ahead_q <= count_d;
      end else if (pop && ahead_q != 3'd0) begin
        ahead_q <= ahead_q - 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= '0;
      boundary_q    <= 1'b1;
    end else if (output_free) begin
      m_axis_tvalid <= send_restart | pop;
      if (send_restart) begin
        m_axis_tdata <= restart_data;
        m_axis_tlast <= 1'b1;
      end else if (pop) begin
        m_axis_tdata <= queue_data[read_pointer_q];
        m_axis_tlast <= queue_last[read_pointer_q];
        boundary_q   <= queue_last[read_pointer_q];
      end
    end
  end

  assign empty = (count_q == 3'd0) & ~m_axis_tvalid & ~pending_q;

endmodule
