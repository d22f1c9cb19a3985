// ============================================================================
// tb_review_cases.svh  Directed cases of the design review findings
// ============================================================================

  // Appended to the run named by test_name, after its own sequence
  task automatic run_review_cases();
  endtask
