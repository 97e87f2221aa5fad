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
	sed '/^rule "dec reset"/,/^end;/{/last_valid := false;/d;/undefine last_id;/d}' \
	    scan_ids.m > $(BUILD)/planted_last_id.m
	sed 's/    lost := lost + ring\[0\].lost > LOST_MAX ? LOST_MAX : lost + ring\[0\].lost;/    lost := lost;/' \
	    scan_ids.m > $(BUILD)/planted_marker.m
	sed 's/    if k >= 1 & k <= lost then/    if k >= 1 \& k < lost then/' \
	    scan_ids.m > $(BUILD)/planted_bound.m
	! cmp -s link_messages.m $(BUILD)/planted_messages.m
	! cmp -s link_credits.m $(BUILD)/planted_credits.m
	! cmp -s link_credits.m $(BUILD)/planted_gap.m
	! cmp -s scan_ids.m $(BUILD)/planted_last_id.m
	! cmp -s scan_ids.m $(BUILD)/planted_marker.m
	! cmp -s scan_ids.m $(BUILD)/planted_bound.m
	for name in planted_messages planted_credits planted_gap planted_last_id planted_marker planted_bound; do \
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
