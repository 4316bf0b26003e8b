# laypnr checks and options of the clock tree stage

# The tree is balanced with no skew on purpose, so that repair keeps it, and the clock muxes
# are not copied, so that each tree keeps one root
lappend clock_tree_options -max_skew 0 -no_gate_clones

# Repairs keep a buffer on every port. Without this, setup repair took some port buffers
# out and put pairs of inverters behind scan_in. The setting is stored in the database, so
# the later stages keep it too.
set_opt_config -keep_port_buffers 1

# Legal cells and every register on a tree at the end. Input bits that drive nothing
# (cfg_wdata[31:16] and the like) count as untimed ends once port delays refer to the tree,
# so endpoints are judged at placement. Slack waits for the routes.
check_run {placement clocked}
