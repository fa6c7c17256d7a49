# Trial of runs/clock_tree.rst (scripts/trial.sh clock-layers), not part of
# the flow: the flow's global-route hook, then the clock nets kept to Metal3
# to Metal5.
source $::env(REPO_DIR)/flow/hooks/pre_global_route.tcl
set_routing_layers -clock Metal3-Metal5
puts "trial clock-layers: clock nets routed on Metal3 to Metal5"
