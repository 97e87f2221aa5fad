BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300
CFLAGS = -O2 -mcx16

MODELS = link_messages link_credits scan_ids

.PHONY: model planted clean $(MODELS)

model: $(MODELS)

# a pass needs a zero exit, the verifier's own verdict and no time-out
$(MODELS):
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) $@.m --output $(BUILD)/$@.c
	cc $(CFLAGS) $(BUILD)/$@.c -o $(BUILD)/$@ -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep -q "No error found" $(BUILD)/$@.log
	grep "states," $(BUILD)/$@.log

# each copy carries one protocol bug and must fail, caught with an error
# trace or a violated liveness property
PLANTED = link_messages.messages link_credits.credits link_credits.gap \
	scan_ids.last_id scan_ids.marker scan_ids.bound scan_ids.idle_id \
	scan_ids.tag scan_ids.idle_count scan_ids.merge scan_ids.early \
	scan_ids.cleared scan_ids.release_tag scan_ids.short

planted:
	@mkdir -p $(BUILD)
	for bug in $(PLANTED); do \
	    model=$${bug%%.*}; name=planted_$${bug#*.}; \
	    sed -f planted/$$bug.sed $$model.m > $(BUILD)/$$name.m || exit 1; \
	    if cmp -s $$model.m $(BUILD)/$$name.m; then echo "$$name is unchanged"; exit 1; fi; \
	    rumur --threads $(THREADS) $(BUILD)/$$name.m --output $(BUILD)/$$name.c || exit 1; \
	    cc $(CFLAGS) $(BUILD)/$$name.c -o $(BUILD)/$$name -lpthread || exit 1; \
	    timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q -e "error trace for" -e "liveness property .* violated" $(BUILD)/$$name.log; then \
	        echo "$$name was not caught (exit $$status)"; exit 1; \
	    fi; \
	    { grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1; grep "liveness property .* violated" $(BUILD)/$$name.log; } \
	        | sed "s/^/$$name:/"; \
	done

clean:
	rm -rf $(BUILD)
