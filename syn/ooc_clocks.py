import os

# Out-of-context runs have no LPF, so the unit's clocks are set here.
for item in os.environ["OOC_CLOCKS"].split():
    net, mhz = item.split("=")
    ctx.addClock(net, float(mhz))
