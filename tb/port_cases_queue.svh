// directed cases: primitive, fetch and release ordering at the primitive queue, the release queue and the fetch pipeline; included by phonolite_mac_tb
  task automatic run_ports_queue();
  endtask
