# ===========================================================================
# scan_swap.tcl : swap every flop for its scan twin
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

read_db $build/2_3_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm test_scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "test_scan_en of $level drives no net"
}

# ASAP7's SDFH and SDFL keep only QN, as DFFHQN and DFFLQN do, so D, CLK
# and QN move across unchanged and the function stays. odb refuses
# swapMaster between masters with other pins, so each flop is built anew
# under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Reset synchronizers keep their asynchronous flops, which have no scan
    # twin, and stay out of the chains.
    if {[string match DFFASRHQN* $master]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $master]} {
            error "no scan swap for $master ([$inst getName])"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    $inst rename ${name}.plain
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped"

global_connect

write_db $build/2_4_scan.odb
