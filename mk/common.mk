# content stamps
# $(call hv_stamp,NAME,FILES) rewrites build/stamps/NAME.sha only when the
# content of FILES changes, so a fresh checkout with new dates rebuilds nothing.
BUILD := build
hv_stamp = $(shell mkdir -p $(BUILD)/stamps; h=$$(cat $(sort $(2)) /dev/null | sha256sum | cut -c1-64); \
  f=$(BUILD)/stamps/$(1).sha; [ -f $$f ] && [ "$$(cat $$f)" = "$$h" ] || echo "$$h" > $$f; echo $$f)
