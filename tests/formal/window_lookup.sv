// =============================================================================
// window_lookup.sv  Window lookup key held through the two cycles before an
//                   allocation
// =============================================================================

// The visibility window compares each slot with the dispatcher's candidate in
// one cycle and registers the match, and decodes the matched lines in the
// next (Specification, section 3.5). The lines it gives at an allocation are
// right only if the candidate's context and subpage, and the window's copy of
// the subpage, were the same in each of the two cycles before it.
module window_lookup_hold (
  input logic       clk,
  input logic       rst_n,
  input logic       allocate,
  input logic [2:0] candidate_context,
  input logic [8:0] candidate_subpage,
  input logic [8:0] window_subpage
);

  logic [2:0] context_1;
  logic [2:0] context_2;
  logic [8:0] subpage_1;
  logic [8:0] subpage_2;
  logic [8:0] window_1;
  logic [8:0] window_2;
  logic [1:0] cycles = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    context_1 <= candidate_context;
    context_2 <= context_1;
    subpage_1 <= candidate_subpage;
    subpage_2 <= subpage_1;
    window_1  <= window_subpage;
    window_2  <= window_1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      cycles     <= 2'd0;
    end else if (reset_seen && cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // The flops power up at any value, so the check starts with the third
  // cycle after a reset, from which both history stages hold values that the
  // dispatcher had after its reset
  always_comb begin
    if (reset_seen && rst_n && cycles == 2'd2 && allocate) begin
      assert (candidate_context == context_1 && candidate_context == context_2);
      assert (candidate_subpage == subpage_1 && candidate_subpage == subpage_2);
      assert (window_subpage == window_1 && window_subpage == window_2);
      assert (window_subpage == candidate_subpage);
    end
  end

  always_comb begin
    cover (reset_seen && rst_n && cycles == 2'd2 && allocate);
  end

endmodule

bind hpe_dispatcher window_lookup_hold u_hold (
  .clk               (clk),
  .rst_n             (rst_n),
  .allocate          (allocate),
  .candidate_context (candidate_context),
  .candidate_subpage (candidate_subpage),
  .window_subpage    (window_subpage)
);
