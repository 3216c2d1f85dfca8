# Murphi models of the own-order overlay protocol (make model)

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Models that must pass. The wide run of the pipeline takes one own order
# more and leaves out the drain check, which would take it past the time limit.
MODEL_PASS := tag_messages overlay_pipeline overlay_pipeline-wide

# Planted faults and broken environment rules, each with the error that
# must stop it: name, source model, constant set to false, expected message
MODEL_FAIL := \
  overlay_pipeline-no-forward:overlay_pipeline:FORWARD_BOOK:another_own-book_word \
  overlay_pipeline-no-tag-stall:overlay_pipeline:TAG_STALL:tag_outcome_differs \
  overlay_pipeline-oe-first-on-tie:overlay_pipeline:ACK_FIRST_ON_TIE:tag_outcome_differs \
  tag_messages-early-reuse:tag_messages:REUSE_AFTER_ACCEPT:journal_holds_exactly \
  tag_messages-late-repeat:tag_messages:REPEAT_WHILE_FREE:journal_holds_exactly

model_field = $(word $(2),$(subst :, ,$(1)))
MODEL_FAIL_NAMES := $(foreach v,$(MODEL_FAIL),$(call model_field,$(v),1))

.PHONY: model $(addprefix model-pass-,$(MODEL_PASS)) $(addprefix model-fail-,$(MODEL_FAIL_NAMES))

model: $(addprefix model-pass-,$(MODEL_PASS)) $(addprefix model-fail-,$(MODEL_FAIL_NAMES))

$(MODEL_OUT):
	mkdir -p $@

# Sources and variants

$(MODEL_OUT)/%.m: $(MODEL_SRC)/%.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/overlay_pipeline-wide.m: $(MODEL_SRC)/overlay_pipeline.m | $(MODEL_OUT)
	sed -e 's/^  ORDERS: 2;/  ORDERS: 3;/' -e 's/^  CHECK_DRAIN: true;/  CHECK_DRAIN: false;/' $< > $@
	grep -q '^  ORDERS: 3;' $@
	grep -q '^  CHECK_DRAIN: false;' $@

define model_variant
$(MODEL_OUT)/$(call model_field,$(1),1).m: $(MODEL_SRC)/$(call model_field,$(1),2).m | $(MODEL_OUT)
	sed 's/^  $(call model_field,$(1),3): true;/  $(call model_field,$(1),3): false;/' $$< > $$@
	grep -q '^  $(call model_field,$(1),3): false;' $$@
endef
$(foreach v,$(MODEL_FAIL),$(eval $(call model_variant,$(v))))

# Verifiers

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error, so a
# crash or a time-out fails.
define model_expect_pass
model-pass-$(1): $(MODEL_OUT)/$(1).bin
	@echo "model $(1)"
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_OUT)/$(1).log 2>&1; status=$$$$?; \
	echo "  $$$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | sed 's/^[[:space:]]*//') ($$$$(( $$$$(date +%s) - start )) s wall)"; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  echo "  FAIL: exit $$$$status, see $(MODEL_OUT)/$(1).log"; exit 1; \
	fi; \
	echo "  pass"
endef
$(foreach m,$(MODEL_PASS),$(eval $(call model_expect_pass,$(m))))

# A variant passes only when the verifier stops on its expected error.
define model_expect_fail
model-fail-$(call model_field,$(1),1): $(MODEL_OUT)/$(call model_field,$(1),1).bin
	@echo "model $(call model_field,$(1),1) (must fail)"
	@timeout $(MODEL_TIMEOUT) $$< > $(MODEL_OUT)/$(call model_field,$(1),1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_OUT)/$(call model_field,$(1),1).log \
	   && grep -q '$(subst _, ,$(call model_field,$(1),4))' $(MODEL_OUT)/$(call model_field,$(1),1).log; then \
	  echo "  caught: $(subst _, ,$(call model_field,$(1),4))"; \
	else \
	  echo "  FAIL: exit $$$$status without the expected error, see $(MODEL_OUT)/$(call model_field,$(1),1).log"; exit 1; \
	fi
endef
$(foreach v,$(MODEL_FAIL),$(eval $(call model_expect_fail,$(v))))
