# the routed design takes on the target netlist: laypnr pairs registers,
# blocks and ports by name, proves which nets still serve, and adds only the
# gates that the change needs
update_netlist $::env(ECO_TARGET)
