# NET NAMES
# Verilog keeps nets and instances in one name space, and the H-tree names each net after its driver (htree_pair_0
# drives htree_pair_0), which stops a netlist reader; in SPEF, such a net's nodes read as the instance's pins, and its
# parasitics are lost. Such a net takes the suffix _net; its wires stay as they are.
proc rename_instance_nets {} {
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
