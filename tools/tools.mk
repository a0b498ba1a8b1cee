SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# layout: OpenROAD scripts, run to their end
PNR_RUN = $(PNR) -exit
