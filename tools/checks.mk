# Tool commands of the netlist checks

CHECK_PIN = taskset -c $(CHECK_CPUS)

# Netlist of a layout database
NETLIST_WRITE_CMD = $(CHECK_PIN) laypnr -exit

# Equivalence with the RTL, exit 0 equivalent, 1 not equivalent, 2 no answer
EQUIV_CMD = EQUIV_THREADS=$(CHECK_THREADS) EQUIV_CPUS=$(CHECK_CPUS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
EQUIV_WALL_S ?= 1800

# Four-state simulation; netlists run on the kit's cell models without their timing
SIM_CMD = $(CHECK_PIN) poppy sim --threads $(CHECK_THREADS) --seed 1
SIM_MODEL_OPTIONS = -nospecify
SIM_INCLUDE = +incdir+

# Sessions of the views check: the hand-off views in a chip top, and the flat block
VIEWS_CHECK_CMD = $(CHECK_PIN) laypnr -threads $(CHECK_THREADS) -exit

# Sessions that read the finished layout again, as the design rule check's self-test does
LAYOUT_CHECK_CMD = $(CHECK_PIN) laypnr -threads $(CHECK_THREADS) -exit
