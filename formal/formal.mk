formal_build = build/formal

.PHONY: sched-proof sched-proof-broken

# walking is 0 whenever sched is exhausted, so job_done needs no !walking term
sched-proof:
	@mkdir -p $(formal_build)
	sby -f -j 1 -d $(formal_build)/proof formal/wge_sched.sby proof

# loads no longer wait for the slice start walk; this passes only when a trace breaks the proof's invariant
sched-proof-broken:
	@mkdir -p $(formal_build)/broken
	sed '/assign load_ready/s/ && !walking//' rtl/wge_sched.sv > $(formal_build)/broken/wge_sched.sv
	! cmp -s rtl/wge_sched.sv $(formal_build)/broken/wge_sched.sv
	sby -f -j 1 -d $(formal_build)/broken-run formal/wge_sched.sby broken > $(formal_build)/broken.log; status=$$?; \
	  grep 'summary:' $(formal_build)/broken.log; \
	  test $$status -eq 2 && grep -q 'failed assertion wge_sched.\\u_checks.no_walk_when_exhausted' $(formal_build)/broken.log
	@echo "expected failure seen"
