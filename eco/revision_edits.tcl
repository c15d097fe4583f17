# Revision 0x13: bit 0 of the revision moves from the LO to the HI output of its tie
move_pin u_registers.u_revision_tie_0 LO HI
