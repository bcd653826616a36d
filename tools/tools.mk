# Tool commands of the flow, included by the Makefile

# Synthesis: a Tcl script of the synthesis tool
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: runs a script of OpenROAD commands and exits with its status
LAYOUT = laypnr -exit

# Equivalence of a layout netlist with the RTL: work folder, netlist, synthesis stages, RTL files
EQUIVALENCE = tools/eqcheck/run.sh
EQUIVALENCE_INPUTS = tools/eqcheck/run.sh tools/eqcheck/job.yaml.in tools/eqcheck/netlist_copy.py

# Timer messages of the layout tool for a constraint that names nothing or is dropped
LAYOUT_UNMATCHED = STA-0349|STA-0363|STA-0366|STA-0367|STA-0471|STA-0473|STA-3294

# Cells that synthesis and layout leave alone: weak and delay cells, scan flops and clock gates until they
# are placed by the flow, latches and negative-edge flops
SYNTHESIS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
SYNTHESIS_EFFORT = high

# Synthesis of an ECO: the same script, which also writes how it built each operator and can build them as an
# earlier run did
SYNTHESIS_ECO = gatesyn tools/synth_eco.tcl
