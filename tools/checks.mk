# Simulator command lines of the project's own checks

# Four-state run of a bench: $(call sim_check,TOP,FILES AND PLUSARGS)
sim_check = $(SIMULATOR) sim --top $(1) $(2)

# The same on netlists with the kit's cell models, their timing left out
sim_check_gates = $(SIMULATOR) sim -nospecify --top $(1) $(2)
