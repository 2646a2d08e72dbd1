# Supply grid network

# Usage: IR_NET=VDD IR_INPUT=DIR IR_OUTPUT=DIR LAYOUT_DEF=FILE openroad -exit scripts/ir_nodes.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]

set net_name $::env(IR_NET)
set input $::env(IR_INPUT)
set output $::env(IR_OUTPUT)

proc read_rows {path} {
    set rows {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {$line ne ""} { lappend rows [split $line \t] }
    }
    close $stream
    return $rows
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
puts "ir_nodes: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "ir_nodes: no net $net_name" }

# Set the sheet and cut resistances
foreach row [read_rows $input/ohms.tsv] {
    lassign $row layer_name ohms
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "ir_nodes: no layer $layer_name" }
    $layer setResistance $ohms
}

# Set both supplies, because the solver takes the power net voltage for the ground net too
set volts [string trim [lindex [read_rows $input/volts.tsv] 0 0]]
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# Load every instance with its power.
# Cells off the list get zero, because the network writer needs a current at every terminal.
set powers [dict create]
foreach row [read_rows $input/powers.tsv] { dict set powers [lindex $row 0] [lindex $row 1] }
set loaded 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
        incr loaded
    } else {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
}
puts "ir_nodes: power set on $loaded of [dict size $powers] instances"
if {$loaded != [dict size $powers]} { error "ir_nodes: instances of the power list missing from the layout" }

# Turn the supply pins into plain wires and feed the net at the bumps alone.
# The solver takes every pin shape as a source, so the full-length M9 pins would hide the mesh.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_bumps] }
set pin [odb::dbBPin_create $port]
set bumps 0
foreach row [read_rows $input/sources.tsv] {
    lassign $row layer_name x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    incr bumps
}
$pin setPlacementStatus FIRM
puts "ir_nodes: $bumps bumps on $net_name"

# Solve, then write the network
file mkdir $output
analyze_power_grid -net $net_name -voltage_file $output/$net_name.voltage.csv
write_pg_spice -net $net_name $output/$net_name.sp
puts "ir_nodes: wrote $output/$net_name.sp"
