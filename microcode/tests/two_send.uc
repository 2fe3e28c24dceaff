; ----------------------------------------------------------------------------
; two_send.uc  Refused: two sends in one bundle
; ----------------------------------------------------------------------------
; expect: two SEND in one bundle

.handler TEST GETS base=0x000 noprefetch

.start 0
        send  type=RETRY to=src
      | send  type=ERROR to=src end
