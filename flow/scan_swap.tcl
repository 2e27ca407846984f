# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by their scan twins
# ----------------------------------------------------------------------------

# Scan twins
#
# ASAP7's SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI,
# but odb will not swap masters whose pin lists differ. Each flop is
# therefore rebuilt under its own name on the scan master, with SE on
# scan_en and SI left open for the stitching after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_swap.tcl: the scan_en port drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan twin for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
foreach line $kept {
    puts "scan_swap: no scan twin, left out of the chains: $line"
}
