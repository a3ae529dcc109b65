# UNIT
# The flat netlist names each cell of a kept unit after the unit's instance
# path, so the path and a dot start the name of every cell of the unit.
set eco_unit_path u_core.u_iq_align
set eco_unit_prefix $eco_unit_path.

# START
set eco_base build/layout/final.odb
if {[info exists ::env(ECO_BASE)]} {
    set eco_base $::env(ECO_BASE)
}

# STAGES
set eco_stages {eco_netlist eco_place eco_clock eco_repair eco}

# BUFFER TREES
# cells that the tree builder and the repairs put on a net
set eco_tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
# Liberty's fanout limit of 8 binds every leaf of the clock, reset and scan
# enable trees, so a leaf takes a new sink only while it has room.
set eco_leaf_fanout 8
set eco_clock_leaf_name eco_clock_leaf
set eco_leaf_name eco_leaf
# drive a net that the repairs of release 1.0 hung on a signal of the old
# unit or its inverse
set eco_link_buffer sg13g2_buf_1
set eco_link_inverter sg13g2_inv_1
# A new clock gate takes the nearest leaf whose predicted arrival at the
# gate's registers is within this many ns of the best leaf's.
set eco_gate_arrival_window 0.02

# PLACEMENT
# density of the placer for the new cells, over the room left by the old
# unit in its region
set eco_place_density 0.70
# widest move of a new cell in legalization, in um
set eco_max_displacement 50
