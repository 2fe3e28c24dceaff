; ----------------------------------------------------------------------------
; close_cancel.uc  Refused: a closing write that a branch can cancel
; ----------------------------------------------------------------------------
; expect: a closing DWR shares its bundle with a cancelling branch

.handler TEST GETS base=0x000 noprefetch

.start 0
        dwr   a=hh:2 b=r0 state=busy last
      | br    to=stale ne a=r0:32 b=cx:32 len=7 cancel
        send  type=RETRY to=src end
stale:
        send  type=WB_ACK to=src end
