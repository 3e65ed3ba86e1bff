walk(if type == "string" then gsub("build/eco/src/"; $source) else . end)
| (.clocks[] | select(.port == "clk")) |= (.period_ns = ($period | tonumber) | .target_ns = ($period | tonumber))
