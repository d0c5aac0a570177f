// Directed run retry_far: not written yet
task automatic run_retry_far();
  fail("run retry_far is not written yet");
endtask
