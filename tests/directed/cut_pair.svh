// Directed run cut_pair: not written yet
task automatic run_cut_pair();
  fail("run cut_pair is not written yet");
endtask
