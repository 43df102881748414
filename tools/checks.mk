# Simulator (poppy) for the project's own scan and reset checks
CHECK_THREADS ?= 4

# $(call check_simulate,LIBRARIES,SOURCES,TOP,DEFINES,PLUSARGS,LOG): RTL or netlists from an
# unknown start. Gate-level runs read the kit's cell models without their specify blocks.
check_simulate = poppy sim $(addprefix -v ,$(1)) $(2) --top $(3) $(addprefix +define+,$(4)) $(5) \
	--threads $(CHECK_THREADS) > $(6) 2>&1
check_simulate_gates = poppy sim -nospecify $(addprefix -v ,$(1)) $(2) --top $(3) $(addprefix +define+,$(4)) $(5) \
	--threads $(CHECK_THREADS) > $(6) 2>&1
