// Port dump of the block under test

module port_dump;

  initial begin
    $dumpfile("ports.vcd");
    $dumpvars(1, tb_elgafar_cre.dut);
  end

endmodule

bind tb_elgafar_cre port_dump u_port_dump ();
