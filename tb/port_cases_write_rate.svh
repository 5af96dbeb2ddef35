// directed cases: the write rate of partial rows with no fetch; included by phonolite_mac_tb
  task automatic run_ports_write_rate();
  endtask
