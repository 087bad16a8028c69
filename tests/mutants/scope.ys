# ==============================================================================
# scope.ys : original and mutant copies of the setup front scope
# ==============================================================================

# The RTL is read by the caller, with the cell models as black boxes.
hierarchy -top attribute_setup
proc

# ------------------------------------------------------------------------------
# Scope
# ------------------------------------------------------------------------------

# Every net that leaves the three instances becomes a port of the scope.
submod -name mutant_scope attribute_setup/u_triangle_input attribute_setup/u_setup_front attribute_setup/u_lane_scheduler
hierarchy -top mutant_scope
flatten
opt -nosdff -nodffe
check -assert
rename mutant_scope gold
copy gold gate

# ------------------------------------------------------------------------------
# Mutation site
# ------------------------------------------------------------------------------

# The hold multiplexer of rw1, selected by stage_valid_q[6]
cd gate
select -set site w:u_setup_front.rw1 %ci1:+$dff[Q] %ci1:+$dff[D] %ci1:+$mux[Y] t:$mux %i
select -assert-count 1 @site
select -assert-count 1 @site %x:+$mux[S] w:u_setup_front.stage_valid_q %i
rename -enumerate -pattern mutation_site_% @site
cd ..
dump gate/mutation_site_0
