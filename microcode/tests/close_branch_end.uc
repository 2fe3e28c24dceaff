; ----------------------------------------------------------------------------
; close_branch_end.uc  Accepted: an END that a taken branch overrides
; ----------------------------------------------------------------------------
; expect: nothing

; The first bundle ends only on the not-taken path. The taken path has not
; closed, so its second write is allowed.
.handler TEST INV_ACK base=0x000 noprefetch

.start 0
        dwr   a=hh:2 b=r0 sharers=zero limit
      | br    to=last_sharer eq a=r0 b=cx len=32 end
last_sharer:
        dwr   a=hh:2 b=r0 tag state=invalid owner=zero sharers=zero end
