// ------------------------------------------------------------------
// lane_write_check.sv    Lane bank reads and writes against the scan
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

// Slots a scan passes over hold no open flash
module lane_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        read_en,
  input logic [5:0]  read_slot,
  input logic [63:0] valid
);

  logic       reading;
  logic [5:0] last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_en;
      if (read_en) begin
        last_slot <= read_slot;
      end
    end
  end

  function automatic logic [63:0] between(input logic [5:0] low, input logic [6:0] high);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = (i > low) && (i < high);
    end
    return mask;
  endfunction

  property skipped_slots_free;
    @(posedge clk) disable iff (!rst_n)
      reading && read_en && read_slot > last_slot |-> (valid & between(last_slot, 7'(read_slot))) == '0;
  endproperty

  property slots_after_scan_free;
    @(posedge clk) disable iff (!rst_n)
      reading && !read_en |-> (valid & between(last_slot, 7'd64)) == '0;
  endproperty

  skipped_slots_free_check: assert property (skipped_slots_free)
    else $error("%m: read of slot %0d after slot %0d passes over an open flash", read_slot, last_slot);

  slots_after_scan_free_check: assert property (slots_after_scan_free)
    else $error("%m: scan ends at slot %0d below an open flash", last_slot);

endmodule

bind flc_lane lane_read_check u_lane_read_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .read_en   (read_en),
  .read_slot (read_slot),
  .valid     (valid)
);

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

// The reads after a scan never meet a scan read or a write on the bank
module lane_tail_check (
  input logic clk,
  input logic rst_n,
  input logic read_en,
  input logic write_en,
  input logic tail_go
);
  property tail_alone;
    @(posedge clk) disable iff (!rst_n)
      tail_go |-> !read_en && !write_en;
  endproperty
  tail_alone_check: assert property (tail_alone)
    else $error("%m: read after the scan meets a %s on the bank", write_en ? "write" : "scan read");
endmodule

bind flc_lane lane_tail_check u_lane_tail_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_en  (read_en),
  .write_en (write_en),
  .tail_go  (tail_go)
);
