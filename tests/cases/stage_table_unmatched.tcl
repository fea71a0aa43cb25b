# Stage 3-4 written with the hierarchical separator, which the flat netlist does not have
lappend stages "3-4 hier" {u_coord_%u/source_*} {u_coord_%u/look_*}

# Stage 3-4 the wrong way round, so that its registers exist but no path joins them
lappend stages "4-3" {u_coord_%u.look_*} {u_coord_%u.source_*}
