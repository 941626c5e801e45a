# The SLVT twin of a placed cell, or nothing
# An SLVT cell of the kit has the same outline and pins as its LVT twin, so a swap leaves every wire in place.
# Fixed, untouchable and block instances are left alone. Used by flow/eco.tcl and flow/eco_signoff.tcl.
proc slvt_twin {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isFixed] || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
        return ""
    }
    if {![regsub {_ASAP7_75t_L$} [[$db_inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$twin] 0]
}
