# The filter group dropped, so that its registers belong to no group
set at [lsearch -exact $groups "12 filter"]
set groups [lreplace $groups $at [expr {$at + 1}]]

# A group written with the hierarchical separator, which the flat netlist does not have
lappend groups "3 hier" {u_coord_*/source_*}

# The first synchronizer stage samples a constant, so no register reaches it
set groups [linsert $groups 0 "0 reset first stage" {u_reset.first_stage*}]
