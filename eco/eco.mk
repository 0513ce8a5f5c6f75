# Late changes on the frozen database

ECO = build/eco

.PHONY: eco1-trial

$(ECO):
	mkdir -p $@

# ECO 1 applied to the placed database as the ECO stage will apply it to the routed one
eco1-trial: $(RESULTS)/5_place.odb eco/eco1.tcl | $(ECO)
	ECO_START=$< ECO_RESULT=$(ECO)/eco1_trial.odb ECO_REPORT=$(ECO)/eco1_trial.txt REPORTS=$(ECO) \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco1.tcl 2>&1 | tee $(ECO)/eco1_trial.log
	cat $(ECO)/eco1_trial.txt
