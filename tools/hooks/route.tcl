# laypnr checks of the routing stage

# Legal cells, every register on a tree and every net routed at the end. Router violations
# that are left (DRT-9910), the pins that only a blockage gives access to (DRT-9934), wire
# under a non-default rule written as taper near pins (DRT-9919) and the markers among
# cells and supplies that the router does not count (DRT-9916) do not stop the run: the
# stage report counts the violations, and sign-off judges the final layout. The technology
# LEF's density limits on M5 and Pad (DRT-9890) belong to no step, since the flow adds no
# metal fill.
check_run -allow {DRT-9910 DRT-9934 DRT-9919 DRT-9916 DRT-9890} {placement clocked routed}
