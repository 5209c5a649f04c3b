// Round-robin arbiter
module rtr_alloc_arbiter #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // first[k] is set for every requester k at or above the one with the highest priority
  logic [N-1:0] first;
  logic [N-1:0] beaten_by [N];
  logic [N-1:0] first_next;
  logic         last_won;
  logic         passed;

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

  // give the requester after the winner the highest priority
  assign last_won = grant[N-1];

  always_comb begin
    passed = last_won;
    for (int k = 0; k < N; k++) begin
      first_next[k] = passed;
      passed = passed || grant[k];
    end
  end

  // Hold the pointer through logic rather than a load enable, because advance settles
  // too late for a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first <= '1;
    else
      first <= (first_next & {N{advance}}) | (first & {N{!advance}});
  end

endmodule
