# the clock-to-output arc of rsp_valid taken out of the timing model
# expect: rsp_valid
/^    pin("rsp_valid") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
