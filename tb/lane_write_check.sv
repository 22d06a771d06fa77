// ------------------------------------------------------------------
// lane_write_check.sv    Lane bank writes against the decision
// ------------------------------------------------------------------

module lane_write_check (
  input logic        clk,
  input logic        rst_n,
  input logic        write_en,
  input logic        write_join,
  input logic        write_open,
  input logic [5:0]  write_slot,
  input logic [15:0] write_first,
  input logic [7:0]  write_count,
  input logic [5:0]  match_slot,
  input logic [15:0] match_first,
  input logic [7:0]  match_count,
  input logic [5:0]  free_slot,
  input logic [15:0] scan_frame
);

  // Decision of this cycle
  logic [5:0]  decided_slot;
  logic [15:0] decided_first;
  logic [7:0]  decided_count;

  assign decided_slot  = write_join ? match_slot : free_slot;
  assign decided_first = write_join ? match_first : scan_frame;
  assign decided_count = !write_join        ? 8'd1 :
                         match_count == 8'hff ? 8'hff : match_count + 8'd1;

  // Write one cycle after it
  property write_takes_decision;
    @(posedge clk) disable iff (!rst_n)
      write_en |-> $past(write_join | write_open) &&
                   write_slot  == $past(decided_slot) &&
                   write_first == $past(decided_first) &&
                   write_count == $past(decided_count);
  endproperty

  write_takes_decision_check: assert property (write_takes_decision)
    else $error("%m: bank write of slot %0d, first %0d, count %0d differs from the decision before it",
                write_slot, write_first, write_count);

endmodule

bind flc_lane lane_write_check u_lane_write_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_en    (write_en),
  .write_join  (write_join),
  .write_open  (write_open),
  .write_slot  (write_slot),
  .write_first (write_first),
  .write_count (write_count),
  .match_slot  (match_slot),
  .match_first (match_first),
  .match_count (match_count),
  .free_slot   (free_slot),
  .scan_frame  (scan_frame)
);
