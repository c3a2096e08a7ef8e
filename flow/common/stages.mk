# Stage restarts by content: a stage's sum file changes only when the content of
# its inputs or its settings change, and the stage's outputs depend on that file.

# $(call content_sum,INPUT_FILES,SETTINGS) as a recipe whose target is the sum file
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:
.PHONY: FORCE
