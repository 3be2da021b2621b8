# Scan flop swap

namespace eval ::scan_swap {
    # Find a flop's scan twin, or NULL
    # The twin's name has SCAN_PREFIX in front of the flop's own (dfrtp_1, sdfrtp_1).
    proc scan_twin {master prefix} {
        set name [$master getName]
        if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
            return NULL
        }
        return [[ord::get_db] findMaster "$library$prefix$cell"]
    }

    proc swap_all {} {
        set block [ord::get_db_block]
        set enable_name [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
        set prefix [expr {[info exists ::env(SCAN_PREFIX)] ? $::env(SCAN_PREFIX) : "s"}]

        # Find the enable's net
        set enable_port [$block findBTerm $enable_name]
        if {$enable_port eq "NULL"} {
            error "scan swap: no port $enable_name"
        }
        set enable_net [$enable_port getNet]

        # Collect the flops
        set flops {}
        foreach inst [$block getInsts] {
            set twin [scan_twin [$inst getMaster] $prefix]
            if {$twin ne "NULL"} {
                lappend flops [list $inst $twin]
            }
        }
        puts "scan swap: [llength $flops] flops to swap"

        # Swap each flop for its twin under the same name
        foreach entry $flops {
            lassign $entry inst twin
            set name [$inst getName]
            set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set twin_iterm [$scan_inst findITerm $pin]
                if {$twin_iterm eq "NULL"} {
                    error "scan swap: [$twin getName] has no pin $pin"
                }
                $twin_iterm connect $net
            }
            [$scan_inst findITerm SCE] connect $enable_net
            odb::dbInst_destroy $inst
            $scan_inst rename $name
        }
        puts "scan swap: [llength $flops] flops swapped, [llength [$enable_net getITerms]] loads on $enable_name"
    }
}

::scan_swap::swap_all
