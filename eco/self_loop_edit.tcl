# ============================================================================
# self_loop_edit.tcl   Netlist edit of the held one-step loop
# ============================================================================

# Existing nets are found by function, not by name, because buffering and
# repair name them differently in every layout. Random words are driven on
# the register outputs, macro outputs and ports, the logic is evaluated from
# the cells' Liberty functions, and each net is compared with the value that
# the RTL gives it. The edited netlist is checked the same way at the end.

namespace eval eco {
    variable block      [ord::get_db_block]
    variable db         [ord::get_db]
    variable width      1024
    variable mask       [expr {(1 << $width) - 1}]
    variable value
    variable formula
    variable new_insts  {}
    variable touched    {}
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Names are kept with escaped brackets, and compared without them.
proc eco::plain {name} {
    return [string map {\\ {}} $name]
}

proc eco::registers {pattern} {
    variable block
    variable registers
    if {![info exists registers]} {
        set registers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential]} {
                lappend registers [plain [$inst getName]] $inst
            }
        }
    }
    set found {}
    foreach {name inst} $registers {
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc eco::register {pattern} {
    set found [registers $pattern]
    if {[llength $found] != 1} {
        error "register $pattern: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc eco::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc eco::is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

# A register, macro, clock gate or port starts a cone.
proc eco::is_cut {net} {
    set iterm [driver $net]
    return [expr {$iterm eq "NULL" || [is_storage [$iterm getInst]]}]
}

proc eco::fanin {nets depth} {
    set seen [dict create]
    set front $nets
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]] || [is_cut $net]} continue
            dict set seen [$net getName] $net
            foreach iterm [[[driver $net] getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return [dict values $seen]
}

proc eco::sinks {net depth} {
    set seen [dict create]
    set found {}
    set front [list $net]
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[is_storage $inst]} {
                    lappend found [plain [$inst getName]]
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

proc eco::random_word {} {
    variable width
    set word 0
    for {set bit 0} {$bit < $width} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$word & $::eco::mask}]
}

# Liberty function of an output pin as a Tcl expression over v(PIN)
proc eco::function {master pin} {
    variable formula
    if {[info exists formula($master/$pin)]} {
        return $formula($master/$pin)
    }
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq "" || [set text [get_property $lib_pin function]] eq ""} {
        error "no Liberty function for $master/$pin"
    }
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} $text] {
        switch -regexp -- $token {
            {^!$}     { append expression "~" }
            {^\*$}    { append expression "&" }
            {^\+$}    { append expression "|" }
            {^1$}     { append expression "\$::eco::mask" }
            {^[A-Za-z_]} { append expression "\$v($token)" }
            default   { append expression $token }
        }
    }
    set formula($master/$pin) "($expression) & \$::eco::mask"
    return $formula($master/$pin)
}

proc eco::value {net} {
    variable value
    set name [$net getName]
    if {[info exists value($name)]} {
        return $value($name)
    }
    if {[is_cut $net]} {
        set value($name) [random_word]
        return $value($name)
    }
    set out [driver $net]
    set inst [$out getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            set v([[$iterm getMTerm] getName]) [value [$iterm getNet]]
        }
    }
    set value($name) [expr [function [[$inst getMaster] getName] [[$out getMTerm] getName]]]
    return $value($name)
}

# Values of cut nets are kept, those of logic are evaluated again.
proc eco::forget_logic {} {
    variable value
    variable block
    foreach name [array names value] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![is_cut $net]} {
            unset value($name)
        }
    }
}

proc eco::not {word} {
    return [expr {~$word & $::eco::mask}]
}

proc eco::mux {select one zero} {
    return [expr {($select & $one) | (~$select & $zero & $::eco::mask)}]
}

# Half the draws of a group of registers are zero.
proc eco::draw_zero {nets inverted} {
    variable value
    set zero [random_word]
    foreach net $nets {
        set word [value $net]
        if {$inverted} {
            set value([$net getName]) [expr {$word | $zero}]
        } else {
            set value([$net getName]) [expr {$word & ~$zero & $::eco::mask}]
        }
    }
    return $zero
}

proc eco::by_loads {a b} {
    return [expr {[llength [loads $a]] - [llength [loads $b]]}]
}

# The least loaded net that carries the value and the least loaded one that
# carries its complement, either of them empty if there is none
proc eco::polarities {candidates word} {
    set same {}
    set opposite {}
    set inverse [not $word]
    foreach net $candidates {
        set net_value [value $net]
        if {$net_value == $word} {
            lappend same $net
        } elseif {$net_value == $inverse} {
            lappend opposite $net
        }
    }
    return [list [lindex [lsort -command eco::by_loads $same] 0] \
                 [lindex [lsort -command eco::by_loads $opposite] 0]]
}

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------

# Verilog gives nets and instances one name space, so each output net takes
# the name of its cell with _y.
proc eco::cell {name master pins} {
    variable block
    variable db
    variable new_insts
    variable touched
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
    if {$inst eq "NULL"} {
        error "cannot add eco1_$name"
    }
    lappend new_insts eco1_$name
    set output {}
    foreach {pin net} $pins {
        if {$net eq "out"} {
            set net [odb::dbNet_create $block eco1_${name}_y]
            set output $net
        }
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    return $output
}

proc eco::move {inst pin net} {
    variable touched
    set iterm [$inst findITerm $pin]
    lappend touched [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
}

# Both polarities of a signal, an inverter making the one that is missing
proc eco::both {what candidates word name master} {
    lassign [polarities $candidates $word] same opposite
    if {$same ne "" && $opposite ne ""} {
        return [list $same $opposite]
    }
    if {$same ne ""} {
        return [list $same [cell ${name}_n $master [list A $same Y out]]]
    }
    if {$opposite ne ""} {
        return [list [cell $name $master [list A $opposite Y out]] $opposite]
    }
    error "no net carries $what or its complement"
}

# A signal as it is, an inverter making it from its complement if need be
proc eco::true_net {what candidates word name master} {
    lassign [polarities $candidates $word] same opposite
    if {$same ne ""} {
        return $same
    }
    if {$opposite ne ""} {
        return [cell $name $master [list A $opposite Y out]]
    }
    error "no net carries $what or its complement"
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

if {[llength [get_lib_cells -quiet */INVx1_ASAP7_75t_R]] == 0} {
    error "the Liberty views must be read before the edit"
}
expr {srand(20261)}

set eco::macro [$eco::block findInst u_seq.u_prog.u_macro]
if {$eco::macro eq "NULL"} {
    error "no program memory u_seq.u_prog.u_macro"
}

# Each register of the kit has an inverted output alone.
set eco::fresh_reg  [eco::register {u_seq.decode_fresh$*}]
set eco::fresh_n    [eco::pin_net $eco::fresh_reg QN]
set eco::valid_n    [eco::pin_net [eco::register {u_seq.decode_valid$*}] QN]
set eco::first_n    [eco::pin_net [eco::register {u_seq.first_fetch$*}] QN]
set eco::reset      [eco::pin_net [eco::register {u_reset_sync_core.sync_stage2$*}] QN]
set eco::fresh      [eco::not [eco::value $eco::fresh_n]]
set eco::valid      [eco::not [eco::value $eco::valid_n]]
set eco::first      [eco::not [eco::value $eco::first_n]]
set eco::reset_word [eco::value $eco::reset]

# Half the draws of REPEAT, repeat_left and each loop counter are zero, so
# that a step's last issue and a taken loop are seen both ways.
foreach bit {54 55 56 57 58 59 60 61 62} {
    set eco::read($bit) [eco::pin_net $eco::macro "rd_out\[$bit\]"]
}
eco::draw_zero [lmap bit {54 55 56 57 58 59} { set eco::read($bit) }] 0
foreach bit {54 55 56 57 58 59 60 61 62} {
    set eco::read_word($bit) [eco::value $eco::read($bit)]
}

foreach bit {0 1 2 3 4 5} {
    set eco::repeat_reg($bit) [eco::register [format {u_seq.repeat_left\[%d\]$*} $bit]]
}
eco::draw_zero [lmap bit {0 1 2 3 4 5} { eco::pin_net $eco::repeat_reg($bit) QN }] 1
foreach bit {0 1 2 3 4 5} {
    set eco::repeat($bit) [eco::not [eco::value [eco::pin_net $eco::repeat_reg($bit) QN]]]
}

for {set loop 0} {$loop < 4} {incr loop} {
    set nets {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend nets [eco::pin_net [eco::register [format {u_seq.loop_counter\[%d\]\[%d\]$*} $loop $bit]] QN]
    }
    set eco::counter_zero($loop) [eco::draw_zero $nets 1]
}

foreach bit {60 61 62} {
    set held [eco::value [eco::pin_net [eco::register [format {u_seq.hold_word\[%d\]$*} $bit]] QN]]
    set eco::word($bit) [eco::mux $eco::fresh $eco::read_word($bit) [eco::not $held]]
}

# The loop start compares of the RTL, on the inverted outputs of both sides.
# Each LOOP_START copies pc in half the draws.
set eco::pc_n {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend eco::pc_n [eco::pin_net [eco::register [format {u_seq.pc\[%d\]$*} $bit]] QN]
}
for {set loop 0} {$loop < 4} {incr loop} {
    set eco::start_n($loop) {}
    set copy [eco::random_word]
    set equal $eco::mask
    for {set bit 0} {$bit < 7} {incr bit} {
        set net [eco::pin_net [eco::register [format {u_regs.loop_start\[%d\]\[%d\]$*} $loop $bit]] QN]
        set pc_word [eco::value [lindex $eco::pc_n $bit]]
        set eco::value([$net getName]) [expr {([eco::value $net] & ~$copy) | ($pc_word & $copy)}]
        lappend eco::start_n($loop) $net
        set equal [expr {$equal & ~([eco::value $net] ^ $pc_word)}]
    }
    set eco::at_pc($loop) [expr {$equal & $eco::mask}]
}

proc eco::by_index {words} {
    variable word
    lassign $words w0 w1 w2 w3
    return [mux $word(61) [mux $word(60) $w3 $w2] [mux $word(60) $w1 $w0]]
}
set eco::loop_taken [expr {$eco::word(62) & ~$eco::first & ~[eco::by_index [list \
    $eco::counter_zero(0) $eco::counter_zero(1) $eco::counter_zero(2) $eco::counter_zero(3)]] & $eco::mask}]
set eco::start_at_pc [eco::by_index [list $eco::at_pc(0) $eco::at_pc(1) $eco::at_pc(2) $eco::at_pc(3)]]
set eco::self_loop [expr {$eco::loop_taken & $eco::start_at_pc}]

# ----------------------------------------------------------------------------
# Existing nets
# ----------------------------------------------------------------------------

set eco::hold_regs   [eco::registers {u_seq.hold_word\[*}]
set eco::prog_enable [eco::pin_net $eco::macro ce_in]
set eco::prog_write  [eco::pin_net $eco::macro we_in]
set eco::fresh_d     [eco::pin_net $eco::fresh_reg D]
set eco::repeat_d    [lmap bit {0 1 2 3 4 5} { eco::pin_net $eco::repeat_reg($bit) D }]
set eco::candidates  [eco::fanin [concat [lmap inst $eco::hold_regs { eco::pin_net $inst D }] \
    $eco::repeat_d $eco::prog_enable $eco::fresh_d \
    [lmap bit {0 1 2 3 4 5 6} { eco::pin_net $eco::macro "addr_in\[$bit\]" }]] 12]
puts "Existing nets searched: [llength $eco::candidates]"

# The host side of the macro enable is a net that both macro enables read,
# which the write enable implies and which implies the enable.
set eco::enable_word [eco::value $eco::prog_enable]
set eco::write_word  [eco::value $eco::prog_write]
set eco::write_cone  [lmap net [eco::fanin [list $eco::prog_write] 4] { $net getName }]
set eco::host_enable {}
foreach net [eco::fanin [list $eco::prog_enable] 4] {
    if {$net eq $eco::prog_enable || [$net getName] ni $eco::write_cone} continue
    set word [eco::value $net]
    if {($eco::write_word & ~$word) == 0 && ($word & ~$eco::enable_word) == 0} {
        lappend eco::host_enable $net
    }
}
if {[llength [lsort -unique [lmap net $eco::host_enable { eco::value $net }]]] != 1} {
    error "no single host enable reaches both program memory enables"
}
set eco::host_enable [lindex $eco::host_enable 0]
set eco::host_word   [eco::value $eco::host_enable]

# The hold_word load condition: out of reset, each hold_word bit takes its
# read_data bit where it is true and keeps its value elsewhere. Reset must
# not reach the net, so that it feeds both the load and the keep side.
proc eco::load_test {condition} {
    variable reset_word
    variable hold_regs
    variable macro
    foreach inst $hold_regs {
        regexp {hold_word\[(\d+)\]} [plain [$inst getName]] -> bit
        set read [value [pin_net $macro "rd_out\[$bit\]"]]
        set held [not [value [pin_net $inst QN]]]
        if {[value [pin_net $inst D]] != (($reset_word ^ $::eco::mask) & [mux $condition $read $held])} {
            return 0
        }
    }
    return 1
}

proc eco::without_reset {net} {
    variable value
    variable reset
    set saved [array get value]
    forget_logic
    set value([$reset getName]) 0
    set low [value $net]
    forget_logic
    set value([$reset getName]) $::eco::mask
    set high [value $net]
    array unset value
    array set value $saved
    return [expr {$low == $high}]
}

set eco::hold_choices {}
foreach net $eco::candidates {
    foreach inverted {0 1} {
        set word [eco::value $net]
        if {$inverted} {
            set word [eco::not $word]
        }
        if {[eco::load_test $word] && [eco::without_reset $net]} {
            lappend eco::hold_choices $net $inverted
        }
    }
}
if {[llength $eco::hold_choices] == 0} {
    error "no net carries the hold_word load condition"
}
lassign $eco::hold_choices eco::hold_net eco::hold_inverted
foreach name [eco::sinks $eco::hold_net 12] {
    if {![string match {u_seq.hold_word\[*} $name]} {
        error "the hold_word load condition [$eco::hold_net getName] also reaches $name"
    }
}

# The repeat_left enable: out of reset, where it is false every bit keeps
# its value, and where it is true the field takes REPEAT or the count, less
# one or not. advance is the rest of decode_valid.
proc eco::repeat_test {enable} {
    variable reset_word
    variable repeat
    variable repeat_d
    variable fresh
    variable read_word
    set keeps $::eco::mask
    set base_same $::eco::mask
    set less_same $::eco::mask
    set borrow $::eco::mask
    foreach bit {0 1 2 3 4 5} {
        set next [value [lindex $repeat_d $bit]]
        set base [mux $fresh $read_word([expr {54 + $bit}]) $repeat($bit)]
        set less [expr {$base ^ $borrow}]
        set borrow [expr {$borrow & ~$base & $::eco::mask}]
        set keeps [expr {$keeps & ~($next ^ $repeat($bit))}]
        set base_same [expr {$base_same & ~($next ^ $base)}]
        set less_same [expr {$less_same & ~($next ^ $less)}]
    }
    set active [expr {~$reset_word & $enable & $::eco::mask}]
    set idle   [expr {~$reset_word & ~$enable & $::eco::mask}]
    return [expr {($idle & ~$keeps) == 0 && ($active & ~($base_same | $less_same)) == 0}]
}

set eco::repeat_enable {}
foreach net $eco::candidates {
    foreach word [list [eco::value $net] [eco::not [eco::value $net]]] {
        if {$eco::repeat_enable eq "" && [eco::repeat_test $word]} {
            set eco::repeat_enable $word
        }
    }
}
if {$eco::repeat_enable eq ""} {
    error "no net carries the repeat_left enable"
}
set eco::advance [expr {$eco::valid & ~$eco::repeat_enable & $eco::mask}]

# ----------------------------------------------------------------------------
# Both polarities
# ----------------------------------------------------------------------------

lassign [eco::both "loop_index\[0\]" $eco::candidates $eco::word(60) index0 INVx1_ASAP7_75t_L] \
    eco::index0 eco::index0_n
lassign [eco::both "loop_index\[1\]" $eco::candidates $eco::word(61) index1 INVx1_ASAP7_75t_L] \
    eco::index1 eco::index1_n
set eco::taken     [eco::true_net loop_taken $eco::candidates $eco::loop_taken taken INVx1_ASAP7_75t_L]
set eco::advance_p [eco::true_net advance $eco::candidates $eco::advance advance INVx1_ASAP7_75t_R]
set eco::fresh_p   [eco::true_net decode_fresh $eco::candidates $eco::fresh fresh INVx1_ASAP7_75t_R]
set eco::reset_n   [eco::true_net "inverted reset" $eco::candidates [eco::not $eco::reset_word] \
    reset_n INVx1_ASAP7_75t_R]

puts "Nets found:"
foreach {what net} [list \
        "loop_index\[0\]"         $eco::index0 \
        "loop_index\[1\]"         $eco::index1 \
        "not loop_index\[1\]"     $eco::index1_n \
        loop_taken                $eco::taken \
        advance                   $eco::advance_p \
        "hold_word load ([expr {$eco::hold_inverted ? "inverted" : "true"}])" $eco::hold_net \
        "host enable"             $eco::host_enable \
        "not reset"               $eco::reset_n \
        decode_fresh              $eco::fresh_p] {
    puts [format "  %-30s %s" $what [$net getName]]
}

# ----------------------------------------------------------------------------
# Loop start compares
# ----------------------------------------------------------------------------

for {set loop 0} {$loop < 4} {incr loop} {
    set match {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend match [eco::cell loop${loop}_bit${bit} XNOR2x1_ASAP7_75t_R [list \
            A [lindex $eco::start_n($loop) $bit] B [lindex $eco::pc_n $bit] Y out]]
    }
    set eco::match_low($loop) [eco::cell loop${loop}_low AND4x1_ASAP7_75t_R [list \
        A [lindex $match 0] B [lindex $match 1] C [lindex $match 2] D [lindex $match 3] Y out]]
    set eco::match_high($loop) [eco::cell loop${loop}_high AND3x1_ASAP7_75t_R [list \
        A [lindex $match 4] B [lindex $match 5] C [lindex $match 6] Y out]]
}

# ----------------------------------------------------------------------------
# Self loop
# ----------------------------------------------------------------------------

# The select follows the macro read data, so it is built of low-threshold
# cells.
set eco::select_low [eco::cell select_low AO33x2_ASAP7_75t_L [list \
    A1 $eco::index0 A2 $eco::match_low(1) A3 $eco::match_high(1) \
    B1 $eco::index0_n B2 $eco::match_low(0) B3 $eco::match_high(0) Y out]]
set eco::select_high [eco::cell select_high AO33x2_ASAP7_75t_L [list \
    A1 $eco::index0 A2 $eco::match_low(3) A3 $eco::match_high(3) \
    B1 $eco::index0_n B2 $eco::match_low(2) B3 $eco::match_high(2) Y out]]
set eco::at_start [eco::cell at_start AO22x1_ASAP7_75t_L [list \
    A1 $eco::index1 A2 $eco::select_high B1 $eco::index1_n B2 $eco::select_low Y out]]

set eco::self_loop_n [eco::cell self_loop_n NAND2x1_ASAP7_75t_L [list A $eco::taken B $eco::at_start Y out]]

# ----------------------------------------------------------------------------
# Macro enable and decode_fresh
# ----------------------------------------------------------------------------

# The old enable is fetch_enable or the host's, and stays where the host
# enables or no self loop is taken.
eco::move $eco::macro ce_in [eco::cell prog_enable OA21x2_ASAP7_75t_L [list \
    A1 $eco::self_loop_n A2 $eco::host_enable B $eco::prog_enable Y out]]

eco::move $eco::fresh_reg D [eco::cell fresh_next AND2x2_ASAP7_75t_L [list \
    A $eco::fresh_d B $eco::self_loop_n Y out]]

# ----------------------------------------------------------------------------
# hold_word load
# ----------------------------------------------------------------------------

# Every fresh word is loaded, so the load condition is decode_fresh itself,
# a register output, and the self-loop flag stays off the 64 registers.
set eco::hold_loads [eco::loads $eco::hold_net]
if {$eco::hold_inverted} {
    set eco::hold_new [eco::cell hold_load BUFx4f_ASAP7_75t_R [list A $eco::fresh_n Y out]]
} else {
    set eco::hold_new [eco::cell hold_load BUFx4f_ASAP7_75t_R [list A $eco::fresh_p Y out]]
}
foreach iterm $eco::hold_loads {
    eco::move [$iterm getInst] [[$iterm getMTerm] getName] $eco::hold_new
}

# ----------------------------------------------------------------------------
# REPEAT of the held word
# ----------------------------------------------------------------------------

# hold_word[59:54] was never read, so synthesis left no register for it.
# repeat_left now reloads from the word in decode at every advance, so the
# six registers are added on the clock of hold_word, under the names that
# synthesis of the RTL gives them. They are scan flip-flops, stitched into
# the chain behind a hold_word register of their own clock.
set eco::field_load [eco::cell field_load AND2x2_ASAP7_75t_R [list A $eco::fresh_p B $eco::reset_n Y out]]
set eco::field_keep [eco::cell field_keep AND2x2_ASAP7_75t_R [list A $eco::fresh_n B $eco::reset_n Y out]]
set eco::reload_n   [eco::cell reload_n NAND2x1_ASAP7_75t_R [list A $eco::advance_p B $eco::reset_n Y out]]

# The chain link: a hold_word register whose output feeds the scan input of
# the next register of its chain
set eco::link ""
foreach inst $eco::hold_regs {
    foreach iterm [eco::loads [eco::pin_net $inst QN]] {
        if {[[$iterm getMTerm] getName] eq "SI" && $eco::link eq ""} {
            set eco::link $inst
            set eco::link_next $iterm
        }
    }
}
if {$eco::link eq ""} {
    error "no hold_word register leads its chain to another register"
}
set eco::scan_enable [eco::pin_net $eco::link SE]
set eco::hold_clock  [eco::pin_net $eco::link CLK]
set eco::chain_net   [eco::pin_net $eco::link QN]

set eco::neighbour [eco::register {u_seq.hold_word\[53\]$*}]
set eco::field_regs {}
foreach bit {0 1 2 3 4 5} {
    set field [expr {54 + $bit}]
    regsub {53(\\?\])} [$eco::neighbour getName] "$field\\1" name
    if {[$eco::block findInst $name] ne "NULL"} {
        error "[eco::plain $name] is already in the design"
    }
    set register [odb::dbInst_create $eco::block [$eco::db findMaster SDFHx1_ASAP7_75t_R] $name]
    lappend eco::new_insts $name
    lappend eco::field_regs $register
    set held_n [odb::dbNet_create $eco::block eco1_hold_word_${field}_n]
    [$register findITerm QN] connect $held_n
    [$register findITerm CLK] connect $eco::hold_clock
    [$register findITerm SE] connect $eco::scan_enable
    [$register findITerm SI] connect $eco::chain_net
    set eco::chain_net $held_n
    lappend eco::touched [$held_n getName] [$eco::hold_clock getName] [$eco::scan_enable getName]

    set held [eco::cell hold_word_$field INVx1_ASAP7_75t_R [list A $held_n Y out]]
    set field_next [eco::cell hold_word_${field}_next AO22x1_ASAP7_75t_R [list \
        A1 $eco::field_load A2 $eco::read($field) B1 $eco::field_keep B2 $held Y out]]
    [$register findITerm D] connect $field_next

    # The old next value of repeat_left arrives last, through the count's
    # decrement, so it takes the fast input of a low-threshold gate. Out of
    # reset the field's next value is the word's REPEAT field.
    eco::move $eco::repeat_reg($bit) D [eco::cell repeat_left_${bit}_next AO22x2_ASAP7_75t_SL [list \
        A1 $eco::reload_n A2 [lindex $eco::repeat_d $bit] B1 $eco::advance_p B2 $field_next Y out]]
}
eco::move [$eco::link_next getInst] SI $eco::chain_net

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The edited endpoints against the RTL, on the same draws
set eco::fresh_old  [eco::value $eco::fresh_d]
set eco::repeat_old [lmap net $eco::repeat_d { eco::value $net }]
eco::forget_logic

set eco::not_self_loop [eco::not $eco::self_loop]
set eco::loads_word    $eco::fresh
set eco::reload_word   [expr {$eco::advance & ~$eco::reset_word & $eco::mask}]
set eco::failures      {}

if {[eco::value [eco::pin_net $eco::macro ce_in]] != (($eco::enable_word & $eco::not_self_loop) | $eco::host_word)} {
    lappend eco::failures "program memory enable"
}
if {[eco::value [eco::pin_net $eco::fresh_reg D]] != ($eco::fresh_old & $eco::not_self_loop)} {
    lappend eco::failures "decode_fresh"
}
foreach inst [concat $eco::hold_regs $eco::field_regs] {
    regexp {hold_word\[(\d+)\]} [eco::plain [$inst getName]] -> bit
    set read [eco::value [eco::pin_net $eco::macro "rd_out\[$bit\]"]]
    set eco::held_word($bit) [eco::not [eco::value [eco::pin_net $inst QN]]]
    set expected [expr {~$eco::reset_word & [eco::mux $eco::loads_word $read $eco::held_word($bit)] & $eco::mask}]
    if {[eco::value [eco::pin_net $inst D]] != $expected} {
        lappend eco::failures "hold_word\[$bit\]"
    }
}
foreach bit {0 1 2 3 4 5} {
    set field [expr {54 + $bit}]
    set word [eco::mux $eco::fresh $eco::read_word($field) $eco::held_word($field)]
    set expected [eco::mux $eco::reload_word $word [lindex $eco::repeat_old $bit]]
    if {[eco::value [eco::pin_net $eco::repeat_reg($bit) D]] != $expected} {
        lappend eco::failures "repeat_left\[$bit\]"
    }
}
if {[llength $eco::failures] > 0} {
    error "the edited netlist differs from the RTL at: [join $eco::failures {, }]"
}

set ::eco_new_insts    $eco::new_insts
set ::eco_touched_nets [lsort -unique $eco::touched]
puts "Edit: [llength $::eco_new_insts] new cells, [llength $::eco_touched_nets] nets touched,\
      checked on $eco::width draws"
