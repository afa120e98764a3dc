# Simulator command line for the checks in checks.mk

# Four-state run without specify blocks, so gate-level netlists start from X
# and the kit's memory models skip their timing checks.
# $(call simulate,TOP,FILES,OPTIONS,LOG)
simulate = $(POPPY) sim -nospecify --threads $(THREADS) --seed 1 --top $(1) $(3) $(2) 2>&1 | tee $(4)

# Registers and cell tables start at 0 instead of X
SIM_ZERO_START := --x-initial 0 -initreg 0
