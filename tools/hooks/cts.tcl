# laypnr checks and options of the clock tree stage

# The tree is balanced with no skew on purpose, so that repair keeps it. Clock gates may be
# copied where their registers spread (the muxes are held by the stage), and leaves aim at 50 ps
# of slew at SS in place of the libraries' 37.5 ps, which takes a level off the deepest branches.
lappend clock_tree_options -max_skew 0 -clone_clock_gates -max_slew 50

# Repairs keep a buffer on every port. Without this, setup repair took some port buffers
# out and put pairs of inverters behind scan_in. The setting is stored in the database, so
# the later stages keep it too.
set_opt_config -keep_port_buffers 1

# Legal cells and every register on a tree at the end. Input bits that drive nothing
# (cfg_wdata[31:16] and the like) count as untimed ends once port delays refer to the tree,
# so endpoints are judged at placement. Slack waits for the routes.
check_run {placement clocked}
