BUILD := ../build/murphi
THREADS := 4

.PHONY: all
all: $(BUILD)/request_link.log $(BUILD)/merge_stage.log

# the verifier exits non-zero when it finds an error
$(BUILD)/%.log: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(BUILD)/$* > $(BUILD)/$*.run || { tail -60 $(BUILD)/$*.run; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.run
	mv $(BUILD)/$*.run $@
