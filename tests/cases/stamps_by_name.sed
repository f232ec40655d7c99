# Stamps list their input files by name only, blind to content
s/sha256sum \$(STAMP_INPUTS)/ls $(STAMP_INPUTS)/
