# ---------------------------------------------------------------------------
# synth.tcl  Flow synthesis with clock gates inferred
# ---------------------------------------------------------------------------

# The flow's own script, with Yosys's clockgate pass run just ahead of its
# flip-flop mapping. Every group of flip-flops that shares a load enable then
# gets one ICG in place of an enable multiplexer per flip-flop. The gate's
# test enable is tied low here and joined to scan_en by the scan swap.
set pau_gate_cell      ICGx1_ASAP7_75t_R
set pau_gate_min_flops $::env(PAU_GATE_MIN_FLOPS)

# The flow calls dfflibmap once. Yosys passes are not Tcl commands until
# defined, so this procedure takes the name and runs the passes through the
# yosys command.
proc dfflibmap {args} {
    global pau_gate_cell pau_gate_min_flops

    # A register whose reset has priority over its enable would stay ungated.
    # Legalizing to enable-over-reset types moves the reset into the enable
    # (enable or reset), one shared OR per group once equal cells are merged.
    yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 \
        -cell {$_SDFF_PP?_} 01 -cell {$_SDFFCE_PP?P_} 01
    yosys opt_merge
    yosys opt_clean

    yosys clockgate -pos $pau_gate_cell ENA:CLK:GCLK -tie_lo SE \
        -min_net_size $pau_gate_min_flops
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
