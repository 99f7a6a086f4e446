LPF    := constraints/demo.lpf
DEVICE := --85k --package CABGA554 --speed 7

pnr:
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json demo.json --seed $*
