  // List swaps and the segment window

  task automatic test_swaps();
    fail("test swaps has no checks yet");
  endtask

  task automatic test_window();
    fail("test window has no checks yet");
  endtask
