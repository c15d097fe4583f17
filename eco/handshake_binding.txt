# Binding of the patch's ports to release 1.3's final netlist, in the form of
# eco/upset_binding.txt. Equal nets are buffered copies of one signal.

# APB side: its reset, a high tie, the handshake's busy term and the pin that
# took it. The busy term of the 1.3 netlist is the xor2 _32134_ of the voted
# request toggle and acknowledge, which reaches its five loads through
# rebuffer9763.
apb clk clock clk_apb
apb rst_n net net5327 net5326 net11334 net11337 net5324 net5322
apb high net spare_registers_0_high
apb busy_handshake net _01356_
apb busy pin rebuffer9763/A
apb line_view[0] register u_registers.line_view[0]
apb line_view[1] register u_registers.line_view[1]
apb line_view_apb clusters spare_registers_0
# The router finds no access to this spare's output among its neighbours' wiring.
apb avoid spares spare_registers_0_nand2_0
