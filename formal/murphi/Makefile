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

# each copy carries one protocol bug and must fail
planted:
	@mkdir -p $(BUILD)
	sed 's/freed\[v\] := plus(freed\[v\], used\[v\]);/freed[v] := freed[v];/' \
	    link_messages.m > $(BUILD)/planted_messages.m
	sed '/commit_marker(f.seq);/,/commit_pending := true;/s/expected := f.seq;/expected := plus(f.seq, 1);/' \
	    link_credits.m > $(BUILD)/planted_credits.m
	sed 's/gap_count := plus(gap_count, header_gap - 1);/gap_count := plus(gap_count, header_gap);/' \
	    link_credits.m > $(BUILD)/planted_gap.m
	# the scan id bugs go into the copy that checks the rule as built, which must pass
	sed 's/  AS_BUILT: false;/  AS_BUILT: true;/' scan_ids.m > $(BUILD)/scan_ids_as_built.m
	sed 's/    lost := lost + ring\[0\].lost > LOST_MAX ? LOST_MAX : lost + ring\[0\].lost;/    lost := lost;/' \
	    $(BUILD)/scan_ids_as_built.m > $(BUILD)/planted_marker.m
	sed 's/  if k >= 1 & k <= lost then/  if k >= 1 \& k < lost then/' \
	    $(BUILD)/scan_ids_as_built.m > $(BUILD)/planted_bound.m
	! cmp -s link_messages.m $(BUILD)/planted_messages.m
	! cmp -s link_credits.m $(BUILD)/planted_credits.m
	! cmp -s link_credits.m $(BUILD)/planted_gap.m
	! cmp -s scan_ids.m $(BUILD)/scan_ids_as_built.m
	! cmp -s $(BUILD)/scan_ids_as_built.m $(BUILD)/planted_marker.m
	! cmp -s $(BUILD)/scan_ids_as_built.m $(BUILD)/planted_bound.m
	rumur --threads $(THREADS) $(BUILD)/scan_ids_as_built.m --output $(BUILD)/scan_ids_as_built.c
	cc $(CFLAGS) $(BUILD)/scan_ids_as_built.c -o $(BUILD)/scan_ids_as_built -lpthread
	timeout $(LIMIT) $(BUILD)/scan_ids_as_built > $(BUILD)/scan_ids_as_built.log
	grep -q "No error found" $(BUILD)/scan_ids_as_built.log
	grep "states," $(BUILD)/scan_ids_as_built.log
	for name in planted_messages planted_credits planted_gap planted_marker planted_bound; do \
	    rumur --threads $(THREADS) $(BUILD)/$$name.m --output $(BUILD)/$$name.c || exit 1; \
	    cc $(CFLAGS) $(BUILD)/$$name.c -o $(BUILD)/$$name -lpthread || exit 1; \
	    timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error trace for" $(BUILD)/$$name.log; then \
	        echo "$$name was not caught (exit $$status)"; exit 1; \
	    fi; \
	    grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1; \
	done

clean:
	rm -rf $(BUILD)
