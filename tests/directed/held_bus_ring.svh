// Directed run held_bus_ring: not written yet
task automatic run_held_bus_ring();
  fail("run held_bus_ring is not written yet");
endtask
