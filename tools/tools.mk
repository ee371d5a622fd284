# Tool commands and options of the flow

CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))
PIN = taskset -c $(CPUS)

# Synthesis
SYNTH_CMD = $(PIN) gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
                 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn*

# Placement and routing
PNR_CMD = $(PIN) laypnr -exit
REPAIR_DESIGN_ARGS = -case_ports
# Repairs give the slack beyond their target to area and power
OPT_CONFIG_ARGS = -spend_slack 1

# Versions, which key every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | tail -1; laypnr -version 2>/dev/null | tail -1)

# Simulation
SIM_CMD = $(PIN) poppy sim
