# CONTENT STAMPS
# A stage depends on its stamp rather than on its inputs. The stamp is worked
# out on every make call but only rewritten when the checksums of the inputs,
# or the settings text, differ from the last run. A touched file, or a
# checkout that gives every file a new date, then reruns nothing.
#
#   $(eval $(call content_stamp,NAME,FILES,SETTINGS))
#   target: $(call stamp,NAME)

STAMP_DIR ?= build/stamps
SHA_SUM ?= sha256sum

stamp = $(STAMP_DIR)/$(1).sum

# The settings text is quoted for the shell and goes into the stamp first.
define content_stamp
$(STAMP_DIR)/$(1).sum: $(2) stamp-force
	@mkdir -p $(STAMP_DIR)
	@printf '%s\n' $$(call stamp_quote,$(3)) > $$@.new
	@$(SHA_SUM) $(sort $(2)) /dev/null >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

stamp_quote = '$(subst ','\'',$(1))'

.PHONY: stamp-force
stamp-force:
