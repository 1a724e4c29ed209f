// ============================================================================
// rcu_formal_start.v               First step flag for the formal proofs
// ============================================================================

module rcu_formal_start (
  output wire first
);

  assign first = $initstate;

endmodule
