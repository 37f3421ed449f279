  // Preemption rules, credit restart and held frames

  task automatic test_preempt_rules();
    fail("test preempt_rules has no checks yet");
  endtask

  task automatic test_credit_restart();
    fail("test credit_restart has no checks yet");
  endtask

  task automatic test_held_frame();
    fail("test held_frame has no checks yet");
  endtask
