// Directed run drain_headers: not written yet
task automatic run_drain_headers();
  fail("run drain_headers is not written yet");
endtask
