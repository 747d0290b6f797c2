# SIMULATOR RECIPES FOR mk/verification.mk AND mk/eco_rtl.mk
# Four-state runs with seed 1. Gate-level runs leave out the specify blocks of the kit's cell models,
# so the netlist runs with zero delays.

# $(call simulate_gates,FILE_LIST,INCLUDE_DIR,DEFINE,LOG)
simulate_gates = timeout 1800 poppy sim -f $(1) +incdir+$(2) $(if $(3),+define+$(3)) --top tb_scan_flush \
    --seed 1 --threads $(VERIF_THREADS) -nospecify --cache $(dir $(4))cache > $(4) 2>&1

# $(call simulate_rtl,FILE_LIST,TOP,LOG,PLUSARGS)
simulate_rtl = timeout 600 poppy sim -f $(1) --top $(2) --seed 1 --threads $(VERIF_THREADS) \
    --cache $(dir $(3))cache $(4) > $(3) 2>&1

# $(call simulate_netlist,FILE_LIST,TOP,LOG,PLUSARGS,DEFINE)
simulate_netlist = timeout 1800 poppy sim -f $(1) $(if $(5),+define+$(5)) --top $(2) --seed 1 --threads $(VERIF_THREADS) \
    -nospecify --cache $(dir $(3))cache $(4) > $(3) 2>&1
