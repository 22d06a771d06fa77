// ------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

`ifdef NEWENT_FLC8
`define NEWENT_FLC_TOP newent_flc8
`define NEWENT_FLC_LANES 8
`else
`define NEWENT_FLC_TOP newent_flc
`define NEWENT_FLC_LANES 6
`endif

module scan_shift_tb;

  localparam int    CHAINS      = 16;
  localparam int    MAX_LENGTH  = 2048;
  localparam real   SHIFT_CLOCK = 40.0;

  // ----------------------------------------------------------------
  // Design in scan shift
  // ----------------------------------------------------------------
  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `NEWENT_FLC_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .tck           (1'b0),
    .trst_n        (1'b1),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (),
    .tdo_en        (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(SHIFT_CLOCK / 2) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Chain lengths from the description
  // ----------------------------------------------------------------
  int    length [CHAINS];
  int    listed;
  string chains_file;

  task automatic read_lengths();
    int    handle;
    int    index;
    int    flops;
    int    latches;
    string line;
    string first;
    string port_in;
    string port_out;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(chains_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", chains_file);
    end
    listed = 0;
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d %s %s %d %d", first, index, port_in, port_out, flops, latches) == 6
          && first == "chain") begin
        if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
          $fatal(1, "bad chain line: %s", line);
        end
        length[index] = flops;
        listed++;
      end
    end
    $fclose(handle);
    if (listed != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", chains_file, listed, CHAINS);
    end
  endtask

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // Each chain takes a random stream; once the chain is full, what
  // leaves scan_out before each rising edge must be the bit that was
  // shifted in exactly its length of cycles earlier.
  logic [CHAINS-1:0] sent     [2 * MAX_LENGTH + 16];
  logic [CHAINS-1:0] received [2 * MAX_LENGTH + 16];
  int                cycles;
  int                longest;
  int                errors;
  int                seed;

  initial begin
    read_lengths();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    foreach (length[i]) begin
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = 2 * longest + 16;

    void'($urandom(seed));
    scan_in = '0;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      sent[t]  = CHAINS'($urandom());
      scan_in  = sent[t];
      @(posedge clk);
      #(SHIFT_CLOCK / 4);
      received[t] = scan_out;
      @(negedge clk);
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int seen;
      wrong = 0;
      for (int t = length[chain] - 1; t < cycles; t++) begin
        if (received[t][chain] !== sent[t - length[chain] + 1][chain]) begin
          if (wrong < 3) begin
            $display("chain %0d: cycle %0d: scan_out %b, shifted in %b", chain, t,
                     received[t][chain], sent[t - length[chain] + 1][chain]);
          end
          wrong++;
        end
      end
      seen = -1;
      for (int delay = 1; delay <= 2 * longest && seen < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int t = delay - 1; t < cycles && match; t++) begin
          match = received[t][chain] === sent[t - delay + 1][chain];
        end
        if (match) begin
          seen = delay;
        end
      end
      if (wrong > 0) begin
        $display("chain %0d: FAIL, %0d of %0d bits wrong, length %0d listed, %0d seen", chain, wrong,
                 cycles - length[chain] + 1, length[chain], seen);
        errors++;
      end else begin
        $display("chain %0d: length %0d, %0d bits shifted through", chain, length[chain],
                 cycles - length[chain] + 1);
      end
    end

    if (errors > 0) begin
      $error("scan shift: %0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("scan shift: %0d chains passed", CHAINS);
    end
    $display("%0d passed, %0d failed", CHAINS - errors, errors);
    $finish;
  end

endmodule
