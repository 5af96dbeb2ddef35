// directed cases: allocation, close and write-group ordering at the write ingress and the allocator; included by phonolite_mac_tb
  task automatic run_ports_ingress();
  endtask
