BUILD ?= ../../build/crossing_proof
CHECKS := flush_order:any_resets flush_order:resets_apart fifo_order:fifo_stream fifo_order:fifo_resets

.PHONY: check planted

# Bounded checks. A task listed in known_failures.txt must fail, and every
# other task must pass.
check:
	mkdir -p $(BUILD)
	@failed=0; for check in $(CHECKS); do \
	    script=$${check%%:*}; task=$${check#*:}; \
	    sby -f -d $(BUILD)/$$task $$script.sby $$task > $(BUILD)/$$task.log 2>&1; \
	    result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(BUILD)/$$task.log | tail -1); \
	    seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(BUILD)/$$task.log | tail -1); \
	    reason=$$(awk -v t=$$task '$$1 == t { $$1 = ""; sub(/^ +/, ""); print }' known_failures.txt); \
	    if [ -n "$$reason" ] && [ "$$result" = FAIL ]; then echo "known failure  $$task: $$reason"; \
	    elif [ -z "$$reason" ] && [ "$$result" = PASS ]; then echo "pass  $$task ($${seconds} s)"; \
	    else echo "FAIL  $$task: $${result:-no result}, log $(BUILD)/$$task.log"; failed=1; fi; \
	done; exit $$failed

# Each planted fault of the flush order or the pointer code must make its
# task fail.
planted:
	python3 planted.py $(BUILD)/planted
