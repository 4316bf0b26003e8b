# laypnr checks of the hold buffer trim

# Legal cells, every register on a tree and every net routed at the end; router messages as
# in the routing stage
check_run -allow {DRT-9910 DRT-9934 DRT-9919 DRT-9916 DRT-9890} {placement clocked routed}
