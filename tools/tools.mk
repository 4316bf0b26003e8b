# Tools of the flow

# Synthesis: gatesyn runs its own Tcl script
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: laypnr runs the flow's OpenROAD scripts. Under --no-guess it stops at any warning
# that something was dropped or guessed, which includes a constraint that matches nothing
# and a gap that check_setup finds. Allowed: the cell LEFs share one site (ODB-0394), the
# platform's Liberty has arcs from outputs (STA-1212), each fakeram view serves all three
# corners (STA-1140), the FF corner's XOR2x2 and XNOR2x2 lack one arc group (STA-1122), and the
# end checks time the first corner where a command names none (STA-1556).
LAYOUT_ALLOW = ODB-0394 STA-1212 STA-1140 STA-1122 STA-1556
LAYOUT = laypnr --no-guess $(foreach code,$(LAYOUT_ALLOW),--allow $(code)) -exit

# Layout sessions that only write a report, such as the paths through an ECO's cells. They
# judge nothing, so laypnr's end checks under --no-guess are left out: in a session with all
# three corners those read up to 2.4 ps of hold misses at FF on the pass-through inputs that
# sign-off, one corner at a time, does not find.
LAYOUT_REPORT = laypnr -exit

# End of a timing session of the clock report, the hold buffer report or the view check on the
# inputs that the design leaves unread (signoff/ers.toml, [[allow]] unread_input). check_setup
# finds them unconstrained after the table is written (STA-9764, laypnr's own code), and
# --no-guess stops the session there with status 2. The checks accept exactly these two
# messages, with {count}, {first} and {where} for their variable parts, and check the endpoints
# against that list.
LAYOUT_UNREAD_END = --end-status 2 \
  --end-message '[ERROR STA-9764] check_setup: {count} unconstrained endpoint(s), first {first}.' \
  --end-message '[ERROR LPN-0300] {where}: --no-guess stops here. --allow CODE lets a message pass.'

# End of a timing session whose own end checks all pass: status 0, and this line last in the log
# without an error message before it. The hold buffer report and the view check accept it as the
# only end with status 0.
LAYOUT_PASS_END = --pass-message 'The run ends: pass.'

# Stage hooks with laypnr's own commands
LAYOUT_HOOKS = tools/hooks

# Simulation of netlists: Poppy in four states, without the cells' specify blocks
SIMULATE = poppy sim -nospecify --threads $(THREADS) --top {top} -f {files}

# Simulation of a netlist with the delays of an SDF file that the bench annotates, and no
# timing checks, so that a flop takes whatever its data pin shows at its clock edge
SIMULATE_TIMED = poppy sim +notimingchecks --threads $(THREADS) --top {top} -f {files}

# Equivalence of the netlists with the RTL
include tools/equiv.mk
