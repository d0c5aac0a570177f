// Directed run reset_core_only: not written yet
task automatic run_reset_core_only();
  fail("run reset_core_only is not written yet");
endtask
