# c2c_strip ECO steps

# The flow runs eco_place, eco_cts, eco_global_route and eco_route after
# its own steps of those stages where this file defines them, and
# make eco-c2c_strip runs eco_edit on the finished layout.
