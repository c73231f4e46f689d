# functional ECO on the routed row
# Placement estimates read the new cells' paths 40 to 60 ps better than their routed wires do, so the repair
# of those paths aims past that.
set eco_patch_setup_margin 80
