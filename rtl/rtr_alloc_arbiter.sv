// Round-robin arbiter
module rtr_alloc_arbiter #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  input  logic         refused,
  output logic [N-1:0] grant,
  output logic [N-1:0] last_grant
);

  // first[k] is set for every requester k at or above the one with the highest priority
  logic [N-1:0] first;
  logic [N-1:0] first_held;
  logic [N-1:0] first_after;
  logic [N-1:0] first_at;
  logic         last_advance;
  logic [N-1:0] beaten_by [N];
  logic         passed;
  logic         reached;

  // move the pointer past the last winner
  // The grant and advance of the last edge are registered as they are and applied here,
  // at the start of the cycle, because both settle too late for the update logic. A
  // winner that the next stage refused keeps the pointer, so it stays first until served.
  always_comb begin
    passed = last_grant[N-1];
    reached = 1'b0;
    for (int k = 0; k < N; k++) begin
      first_after[k] = passed;
      passed = passed || last_grant[k];
      reached = reached || last_grant[k];
      first_at[k] = reached;
    end
  end

  always_comb begin
    if (!last_advance)
      first = first_held;
    else if (refused)
      first = first_at;
    else
      first = first_after;
  end

  // expand the priority into a matrix
  // beaten_by[v][u] is set when requester u wins over requester v. It depends on
  // registers only, so it settles before the requests arrive.
  always_comb begin
    for (int v = 0; v < N; v++) begin
      for (int u = 0; u < N; u++) begin
        if (u < v)
          beaten_by[v][u] = first[u] || !first[v];
        else if (u > v)
          beaten_by[v][u] = first[u] && !first[v];
        else
          beaten_by[v][u] = 1'b0;
      end
    end
  end

  // grant a requester that no other requester beats
  always_comb begin
    for (int v = 0; v < N; v++)
      grant[v] = request[v] && !(|(request & beaten_by[v]));
  end

  // hold the pointer state
  // Nothing here has a load enable, because advance settles too late for a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= '1;
      last_grant <= '0;
      last_advance <= 1'b0;
    end else begin
      first_held <= first;
      last_grant <= grant;
      last_advance <= advance;
    end
  end

endmodule
