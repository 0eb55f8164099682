# Simulator command of the project's own checks: poppy, in its default four states

SIM_TOOL ?= poppy

# One thread and a fixed seed, so a run repeats exactly
SIM_OPTIONS := --seed 1 --threads 1 --repeat --build-threads 4 --timescale 1ns/1ps

# Library models are never tops. Their specify blocks hold only zero delays,
# so they are switched off and the run is zero-delay from X.
# $(1) top, $(2) sources, $(3) library models, $(4) include folders
SIM_COMMAND = $(SIM_TOOL) sim --top $(1) $(SIM_OPTIONS) -nospecify \
  $(addprefix -v ,$(3)) $(addprefix +incdir+,$(4)) $(2)
