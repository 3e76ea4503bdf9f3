# RELEASE 1.2 MODEL AND CASES
ECO_MODEL_CHECK = build/eco/check-model
ECO_CASES = build/eco/src/tests/cases
ECO_MAKE = $(MAKE) --no-print-directory

.PHONY: eco-check-cases eco-cases-generate eco-cases-model eco-cases-release eco-check-cases-bad
eco-check-cases: eco-source
	$(ECO_MAKE) eco-cases-generate
	$(ECO_MAKE) eco-cases-model
	$(ECO_MAKE) eco-cases-release

eco-cases-generate:
	rm -rf $(ECO_MODEL_CHECK)/cases && mkdir -p $(ECO_MODEL_CHECK)/cases/tests
	cp -r build/eco/src/model $(ECO_MODEL_CHECK)/cases/
	cd $(ECO_MODEL_CHECK)/cases && python3 -B model/gen_cases.py > gen.log

# The case copies must equal what the patched model writes.
eco-cases-model:
	diff -r -x floorplan_bad $(ECO_CASES) $(ECO_MODEL_CHECK)/cases/tests/cases
	@echo "case copies in $(ECO_CASES) equal the patched model's"

# Every file but ops.txt equals release 1.1's byte for byte. An ops.txt line
# may differ only in the data of a read of STATUS (R 001).
eco-cases-release:
	diff -r -x ops.txt tests/cases $(ECO_CASES)
	for ops in tests/cases/*/ops.txt; do \
	  awk 'FNR == NR { old[FNR] = $$0; count = FNR; next } \
	       { split(old[FNR], was, " ") } \
	       $$0 != old[FNR] && !($$2 == "R" && $$3 == "001" && $$1 == was[1] && $$2 == was[2] && \
	                           $$3 == was[3] && $$5 == was[5] && $$6 == was[6] && NF == 6) \
	       { print FILENAME ":" FNR ": " $$0 " (was " old[FNR] ")"; bad = 1 } \
	       END { if (FNR != count) { print FILENAME ": " FNR " lines, release 1.1 has " count; bad = 1 } \
	             exit bad }' \
	    $$ops $(ECO_CASES)/$${ops#tests/cases/} || exit 1; \
	done
	@echo "case copies in $(ECO_CASES) keep every stream file and op of release 1.1 but STATUS read values"

# Three broken copies, one for each rule: a STATUS value put back to release
# 1.1's, one sample of a stream file changed, and an ACCUM read value changed.
ECO_CASES_BAD = $(ECO_MODEL_CHECK)/bad
eco-check-cases-bad: eco-source
	$(ECO_MAKE) eco-cases-generate
	rm -rf $(ECO_CASES_BAD) && mkdir -p $(ECO_CASES_BAD)
	for name in status stream accum; do cp -r $(ECO_CASES) $(ECO_CASES_BAD)/$$name; done
	sed -i 's/^@1720 R 001 00000021 /@1720 R 001 00000001 /' $(ECO_CASES_BAD)/status/segments/ops.txt
	grep -q "^@1720 R 001 00000001 " $(ECO_CASES_BAD)/status/segments/ops.txt
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(ECO_CASES_BAD)/stream/segments/expect_band2.hex
	! cmp -s tests/cases/segments/expect_band2.hex $(ECO_CASES_BAD)/stream/segments/expect_band2.hex
	sed -i 's/^post R 800 ffffffff /post R 800 00000001 /' $(ECO_CASES_BAD)/accum/segments/ops.txt
	grep -q "^post R 800 00000001 " $(ECO_CASES_BAD)/accum/segments/ops.txt
	! $(ECO_MAKE) eco-cases-model ECO_CASES=$(ECO_CASES_BAD)/status > $(ECO_CASES_BAD)/status.txt 2>&1
	grep -q "^> @1720 R 001 00000021 " $(ECO_CASES_BAD)/status.txt
	! $(ECO_MAKE) eco-cases-release ECO_CASES=$(ECO_CASES_BAD)/stream > $(ECO_CASES_BAD)/stream.txt 2>&1
	grep -q "segments/expect_band2.hex" $(ECO_CASES_BAD)/stream.txt
	! $(ECO_MAKE) eco-cases-release ECO_CASES=$(ECO_CASES_BAD)/accum > $(ECO_CASES_BAD)/accum.txt 2>&1
	grep -q "segments/ops.txt:[0-9]*: post R 800 00000001 " $(ECO_CASES_BAD)/accum.txt
	@echo "eco-cases-model and eco-cases-release failed on each broken copy of the cases"

# MODEL TESTS
.PHONY: eco-model-test eco-model-test-bad
eco-model-test: eco-source
	cd build/eco/src && python3 -B model/test_model.py

# SEQ_BUSY without the pending update, so the model tests must fail.
eco-model-test-bad: eco-source
	rm -rf $(ECO_MODEL_CHECK)/model_bad && mkdir -p $(ECO_MODEL_CHECK)/model_bad
	cp -r build/eco/src/model $(ECO_MODEL_CHECK)/model_bad/
	sed -i 's/ != Sequencer.IDLE or self.update_within(UPDATE_CYCLES)$$/ != Sequencer.IDLE/' \
	  $(ECO_MODEL_CHECK)/model_bad/model/irc_model.py
	! grep -q "IDLE or self.update_within" $(ECO_MODEL_CHECK)/model_bad/model/irc_model.py
	! python3 -B $(ECO_MODEL_CHECK)/model_bad/model/test_model.py > $(ECO_MODEL_CHECK)/model_bad.txt
	grep -q "^FAIL stop in mid-sweep, SEQ_BUSY until the update" $(ECO_MODEL_CHECK)/model_bad.txt
	@echo "model tests failed on a model whose SEQ_BUSY ignores the pending update"
