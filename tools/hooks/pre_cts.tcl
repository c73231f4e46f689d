# Below the row's pre-placed clock distribution the clock stage delays every branch to the tiles' flops after the
# tree, so the builder does not delay whole trees of its own accord to spare hold buffers.
if {[info exists ::builder_nets]} {
    set ::clock_tree_options {-no_tree_balance}
}
