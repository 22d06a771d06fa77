// ------------------------------------------------------------------
// walk_write_check.sv    Finalizer writes against the words it freed
// ------------------------------------------------------------------

// A word that the walk has counted as passed belongs to the next frame
// in the half, so the walk must never write it afterwards
module walk_write_check (
  input logic       clk,
  input logic       rst_n,
  input logic       load,
  input logic       sums_req,
  input logic       sums_wen,
  input logic       sums_gnt,
  input logic [8:0] fold_addr,
  input logic       walk_active,
  input logic       walk_half,
  input logic [8:0] walk_top
);

  // Lowest top of the walk since it was loaded
  logic [8:0] floor_q;
  logic [8:0] floor_now;

  assign floor_now = ($signed(walk_top) < $signed(floor_q)) ? walk_top : floor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= 9'd255;
    end else if (load) begin
      floor_q <= 9'd255;
    end else begin
      floor_q <= floor_now;
    end
  end

  property write_not_passed;
    @(posedge clk) disable iff (!rst_n)
      sums_req && sums_wen && sums_gnt |->
        walk_active && fold_addr[8] == walk_half && $signed({1'b0, fold_addr[7:0]}) <= $signed(floor_now);
  endproperty

  write_not_passed_check: assert property (write_not_passed)
    else $error("%m: fold write of label %0d in half %0d after the walk passed it (lowest top %0d)",
                fold_addr[7:0], fold_addr[8], $signed(floor_now));

endmodule

bind flc_finalizer walk_write_check u_walk_write_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .load        (load),
  .sums_req    (sums_req),
  .sums_wen    (sums_wen),
  .sums_gnt    (sums_gnt),
  .fold_addr   (fold_addr),
  .walk_active (walk_active),
  .walk_half   (walk_half),
  .walk_top    (walk_top)
);
