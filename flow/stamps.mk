# Content stamps of the stage inputs

STAMPS = $(FLOW_DIR)/stamps

# A stage takes $(call STAMP,NAME,FILES) as its prerequisite in place of FILES. The stamp holds the
# checksums of FILES and is rewritten only when they change, so a new checkout, which dates every
# file anew, rebuilds nothing. Every call of make checks every stamp it needs, and the + keeps that
# true under -n and -q.
STAMP = $(eval $(STAMPS)/$(1).stamp: $(2))$(eval STAMP_FILES += $(STAMPS)/$(1).stamp)$(STAMPS)/$(1).stamp
STAMP_INPUTS = $(sort $(filter-out FORCE,$^))

# A new stamp takes the date of its newest input, so a build folder from before the stamps is
# judged once on dates.
$(STAMPS)/%.stamp: FORCE
	+@mkdir -p $(@D) && sha256sum $(STAMP_INPUTS) > $@.$$$$ && \
	    { test -e $@ || touch -r "$$(ls -t $(STAMP_INPUTS) | head -n 1)" $@.$$$$; } && \
	    { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# Copies for rules that read their first prerequisite
# Make treats a copy as an intermediate file and would delete it after the build, so it is kept.
.PRECIOUS: $(STAMPS)/copies/%

$(STAMPS)/copies/%: % FORCE
	+@mkdir -p $(@D) && { cmp -s $< $@ || { cp $(if $(wildcard $@),,-p) $< $@.$$$$ && mv $@.$$$$ $@; }; }

.PHONY: FORCE stamps-adopt stamps-check stamps-check-fault
FORCE:

# For a build folder whose databases are known to come from this checkout, such as one that
# survived a new checkout without stamps: every stamp is brought up to date and dated back to 1970,
# so only a later change of content rebuilds.
stamps-adopt:
	$(MAKE) --no-print-directory $(STAMP_FILES)
	touch -d @0 $(STAMP_FILES)

# A checkout dated anew rebuilds nothing, and a changed input rebuilds its stage and those after it.
stamps-check:
	tests/stamps_check.sh

# The check must fail on stamps that follow file dates and on stamps blind to content.
stamps-check-fault:
	mkdir -p $(FLOW_LOGS)
	! tests/stamps_check.sh tests/cases/stamps_by_date.sed > $(FLOW_LOGS)/stamps_by_date.log 2>&1
	grep -q '^FAIL stamps touched: would rebuild synth scan' $(FLOW_LOGS)/stamps_by_date.log
	! tests/stamps_check.sh tests/cases/stamps_by_name.sed > $(FLOW_LOGS)/stamps_by_name.log 2>&1
	grep -q '^FAIL stamps settings: would rebuild nothing' $(FLOW_LOGS)/stamps_by_name.log
	@echo "stamps check caught: stamps by date, stamps by file name"
