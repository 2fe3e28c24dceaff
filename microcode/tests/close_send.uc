; ----------------------------------------------------------------------------
; close_send.uc  Refused: class-0 sends before the directory access closes
; ----------------------------------------------------------------------------
; expect: a class-0 SEND before the directory access has closed
; expect: a class-0 SEND before the directory access has closed

.handler TEST GETS base=0x000 noprefetch

; The forward shares the END bundle, then shares the closing write
.start 0
        send  type=FWD_GETS to=core a=r0:32 reqf=src
      | dwr   a=hh:2 b=r0 state=busy sharers=smask end

.handler OTHER GETM base=0x020 noprefetch

.start 0
        dwr   a=hh:2 b=r0 state=busy owner=core last
      | send  type=FWD_GETM to=core a=r0:32 reqf=src end
