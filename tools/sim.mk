# ----------------------------------------------------------------------------
# sim.mk : simulator command for the netlist benches
# ----------------------------------------------------------------------------

SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
SIM_THREADS ?= 2
SIM_CPUS    ?= 0,1

# $(call simulate,TOP,FILES,ARGUMENTS,LOG,SECONDS)
# Four states, every register and memory word unknown at the start, and no
# specify blocks, so netlists run at zero delay. The simulator exits 1 on
# $error. While it builds it starts more threads than --threads asks for,
# so the whole run is held to the CPUs in SIM_CPUS.
simulate = timeout $5 taskset -c $(SIM_CPUS) poppy sim -nospecify --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $1 $3 $2 > $4 2>&1
