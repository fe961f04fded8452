module port_dump;

  string vcd_file;

  // the bench's own signals, which include every pin that it drives and reads
  initial begin
    if ($value$plusargs("ports_vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, rockjumper_tb);
    end
  end

endmodule

bind rockjumper_tb port_dump u_port_dump ();
